# Release 1.3: repairs of faults seen at the ports, on release 1.2's design, floorplan and pins. The 1.2
# sources with repair/rtl.patch and the bench phases of repair/tb.patch on top, built by the 1.2 stages in
# a folder of their own.

R13_BUILD ?= $(BUILD)/r13
R13_SRC := $(R13_BUILD)/src
R13_FLOW := $(R13_BUILD)/flow
R13_PATCHES := $(R12_PATCHES) repair/rtl.patch repair/tb.patch
R13_DESIGN := $(R13_SRC)/design.json
R13_NETLIST := $(R13_FLOW)/synth/$(TOP).v

# The capture mode times the scan enable from the HI_FRAME pad (constraints/bindura_1v3_capture.sdc)
R13_SDC_MODES := $(SDC_FUNC) constraints/bindura_shift.sdc constraints/bindura_1v3_capture.sdc

R13_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R13_DESIGN)'))['files']))")

r13_make = $(MAKE) RELEASE=1v3 BUILD=$(R13_BUILD) SIGNOFF_TOML=signoff/$(TOP)_1v3.toml \
    RTL="$(R13_RTL)" SYNTH_SDC=$(R12_SYNTH_SDC) SYNTH_READ="$(R12_SYNTH_SDC) $(SDC_READ)" \
    SDC_MODES="$(R13_SDC_MODES)" SDC_MODES_READ="$(R13_SDC_MODES) constraints/bindura_common.sdc constraints/bindura_test.sdc" \
    BENCH_DIR=$(R13_BUILD)/bench BENCH_FILES="$(addprefix $(R13_SRC)/,$(BENCH_FILES))"

.PHONY: r13-sources r13-synth r13-dplace r13-gds r13-views r13-ci-flow r13-own-checks r13-own-checks-bad \
    r13-clock-report r13-bench r13-bench-base r13-readme-picture r13-final-equivalence r13-enable-paths

$(eval $(call stamp,r13_sources,$(RTL) $(wildcard tb/*.sv) design.json $(R13_PATCHES) eco/apply.py))

r13-sources: $(R13_DESIGN)
$(R13_DESIGN): $(STAMPS)/r13_sources.sha
	python3 eco/apply.py $(R13_SRC) $(R13_PATCHES)

r13-synth: $(R13_DESIGN)
	$(r13_make) synth
	$(call check_inferred_gates,$(R13_FLOW)/synth)

r13-dplace: r13-synth
	$(r13_make) dplace picture

r13-gds: r13-synth
	$(r13_make) gds

r13-views: r13-gds
	$(r13_make) views

r13-ci-flow: r13-synth
	$(r13_make) ci-flow

# The own checks on the 1.3 layout, the gating coverage check against 1.2's bars among them; -k runs every
# check when one fails
r13-own-checks: r13-views
	$(r13_make) -k own-checks gating-coverage host-output-branch scan-enable-timing

r13-own-checks-bad:
	$(r13_make) own-checks-bad gating-coverage-bad scan-shift-bad-gate \
	    host-output-branch-bad scan-enable-timing-bad

r13-clock-report: r13-views
	$(r13_make) clock-report CLOCK_REPORT=doc/clock_report_1v3.txt CLOCK_REPORT_TITLE="the release 1.3 layout" \
	    CLOCK_REPORT_TARGET=r13-clock-report CLOCK_REPORT_SOURCES="flow constraints gating repair eco/rtl.patch"

r13-stage-%: r13-synth
	$(r13_make) $*

# Every bench run on the 1.3 RTL with its bench phases and the SPI read data assertion
r13-bench: $(R13_DESIGN)
	$(call eco_bench_make,bench,$(R13_BUILD)/bench,$(R13_SRC))

# The 1.3 bench phases on the 1.2 RTL: the runs that hold a phase for a repaired fault must fail there
R13_BASE := $(R13_BUILD)/base

r13-bench-base: $(R13_DESIGN)
	python3 eco/apply.py $(R13_BASE)/src $(R12_PATCHES) repair/tb.patch
	$(call eco_bench_make,bench-build,$(R13_BASE)/bench,$(R13_BASE)/src)
	python3 repair/expect_failures.py $(R13_BASE)/bench/obj/V$(BENCH_TOP) $(R13_BASE)/bench repair/failures.txt \
	    $(BENCH_PERIOD_NS) $(BENCH_RUNS)

r13-readme-picture: r13-gds
	$(r13_make) $(R13_FLOW)/routed.png
	mkdir -p doc/images
	convert $(R13_FLOW)/routed.png -resize 560x560 -colors 64 doc/images/routed_1v3.png

r13-final-equivalence: r13-gds
	$(r13_make) final-equivalence

r13-enable-paths: r13-views
	$(r13_make) enable-paths

# Sign-off of release 1.3 alone from a clean checkout: the released layouts rebuilt to their digests, the 1.3
# layout with its views read back, then the sign-off command on 1.3 while its own checks, bench, bench phases
# on 1.2 and routed-netlist proof run (r13-signoff-run, which make signoff runs too)
.PHONY: r13-signoff r13-signoff-run
r13-signoff: gds eco-gds eco-synth r12-gds r13-views
	$(MAKE) release-hashes
	$(r13_make) views-check
	$(MAKE) r13-signoff-run

r13-signoff-run:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP)_1v3.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff/$(TOP)_1v3.log 2>&1 & repair=$$!; \
	$(MAKE) -k THREADS=$(OWN_CHECK_THREADS) r13-own-checks r13-own-checks-bad r13-bench r13-bench-base r13-final-equivalence; own=$$?; \
	wait $$repair; repair=$$?; \
	cat $(BUILD)/signoff/$(TOP)_1v3.log; \
	echo "sign-off exit: 1.3 $$repair; own checks exit $$own"; \
	test $$repair -eq 0 && test $$own -eq 0
