# Release 1.4: every frame that a hi reset drops is counted, on release 1.3's design, floorplan and pins.
# The 1.3 sources with hi_reset/rtl.patch and the bench phase of hi_reset/tb.patch on top, built by the
# 1.3 stages in a folder of their own.

R14_BUILD ?= $(BUILD)/r14
R14_SRC := $(R14_BUILD)/src
R14_FLOW := $(R14_BUILD)/flow
R14_PATCHES := $(R13_PATCHES) hi_reset/rtl.patch hi_reset/tb.patch
R14_DESIGN := $(R14_SRC)/design.json
R14_NETLIST := $(R14_FLOW)/synth/$(TOP).v

R14_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R14_DESIGN)'))['files']))")

r14_make = $(MAKE) RELEASE=1v4 BUILD=$(R14_BUILD) SIGNOFF_TOML=signoff/$(TOP)_1v4.toml \
    RTL="$(R14_RTL)" SYNTH_SDC=$(R12_SYNTH_SDC) SYNTH_READ="$(R12_SYNTH_SDC) $(SDC_READ)" \
    SDC_MODES="$(R13_SDC_MODES)" SDC_MODES_READ="$(R13_SDC_MODES) constraints/bindura_common.sdc constraints/bindura_test.sdc" \
    BENCH_DIR=$(R14_BUILD)/bench BENCH_FILES="$(addprefix $(R14_SRC)/,$(BENCH_FILES))"

.PHONY: r14-sources r14-synth r14-dplace r14-gds r14-views r14-ci-flow r14-own-checks r14-own-checks-bad \
    r14-clock-report r14-bench r14-bench-base r14-readme-picture r14-final-equivalence r14-enable-paths

$(eval $(call stamp,r14_sources,$(RTL) $(wildcard tb/*.sv) design.json $(R14_PATCHES) eco/apply.py))

r14-sources: $(R14_DESIGN)
$(R14_DESIGN): $(STAMPS)/r14_sources.sha
	python3 eco/apply.py $(R14_SRC) $(R14_PATCHES)

r14-synth: $(R14_DESIGN)
	$(r14_make) synth
	$(call check_inferred_gates,$(R14_FLOW)/synth)

r14-dplace: r14-synth
	$(r14_make) dplace picture

r14-gds: r14-synth
	$(r14_make) gds

r14-views: r14-gds
	$(r14_make) views

r14-ci-flow: r14-synth
	$(r14_make) ci-flow

# The own checks on the 1.4 layout, the gating coverage check against 1.2's bars among them; -k runs every
# check when one fails
r14-own-checks: r14-views
	$(r14_make) -k own-checks gating-coverage host-output-branch scan-enable-timing

r14-own-checks-bad:
	$(r14_make) own-checks-bad gating-coverage-bad scan-shift-bad-gate \
	    host-output-branch-bad scan-enable-timing-bad

r14-clock-report: r14-views
	$(r14_make) clock-report CLOCK_REPORT=doc/clock_report_1v4.txt CLOCK_REPORT_TITLE="the release 1.4 layout" \
	    CLOCK_REPORT_TARGET=r14-clock-report CLOCK_REPORT_SOURCES="flow constraints gating repair hi_reset eco/rtl.patch"

r14-stage-%: r14-synth
	$(r14_make) $*

# Every bench run on the 1.4 RTL with its bench phases and the SPI read data assertion
r14-bench: $(R14_DESIGN)
	$(call eco_bench_make,bench,$(R14_BUILD)/bench,$(R14_SRC))

# The 1.4 bench phase on the 1.3 RTL: the run that holds it must fail there, and every other run pass
R14_BASE := $(R14_BUILD)/base

r14-bench-base: $(R14_DESIGN)
	python3 eco/apply.py $(R14_BASE)/src $(R13_PATCHES) hi_reset/tb.patch
	$(call eco_bench_make,bench-build,$(R14_BASE)/bench,$(R14_BASE)/src)
	python3 repair/expect_failures.py $(R14_BASE)/bench/obj/V$(BENCH_TOP) $(R14_BASE)/bench hi_reset/failures.txt \
	    $(BENCH_PERIOD_NS) $(BENCH_RUNS)

r14-readme-picture: r14-gds
	$(r14_make) $(R14_FLOW)/routed.png
	mkdir -p doc/images
	convert $(R14_FLOW)/routed.png -resize 560x560 -colors 64 doc/images/routed_1v4.png

r14-final-equivalence: r14-gds
	$(r14_make) final-equivalence

r14-enable-paths: r14-views
	$(r14_make) enable-paths

# The released digests include 1.3's netlist and final DEF
release-hashes: r13-gds

# Sign-off of release 1.4 alone from a clean checkout: the released layouts rebuilt to their digests, the 1.4
# layout with its views read back, then the sign-off command on 1.4 while its own checks, bench, bench phase
# on 1.3 and routed-netlist proof run (r14-signoff-run, which make signoff runs too)
.PHONY: r14-signoff r14-signoff-run
r14-signoff: gds eco-gds eco-synth r12-gds r13-gds r14-views
	$(MAKE) release-hashes
	$(r14_make) views-check
	$(MAKE) r14-signoff-run

r14-signoff-run:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP)_1v4.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff/$(TOP)_1v4.log 2>&1 & count=$$!; \
	$(MAKE) -k THREADS=$(OWN_CHECK_THREADS) r14-own-checks r14-own-checks-bad r14-bench r14-bench-base r14-final-equivalence; own=$$?; \
	wait $$count; count=$$?; \
	cat $(BUILD)/signoff/$(TOP)_1v4.log; \
	echo "sign-off exit: 1.4 $$count; own checks exit $$own"; \
	test $$count -eq 0 && test $$own -eq 0

# The release 1.4 stage between the tree and the host output branch: the leaves that clock the host
# output registers moved under one parent. This rule serves the make that r14_make starts.
$(eval $(call stamp,host_leaves,flow/host_leaves.tcl flow/host_tree.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,host_leaves_db,$(FLOW)/7_0_host_leaves.odb))

$(FLOW)/7_0_host_leaves.odb: $(STAMPS)/cts_db.sha $(STAMPS)/host_leaves.sha
	$(call run_stage,host_leaves,$(FLOW)/7_cts.odb,$@,)
	grep '^host leaves:' $(basename $@).log
