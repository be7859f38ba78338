# Release 1.2: clock gating for core power. The 1.1 sources with gating/rtl.patch on top, synthesized
# with the release's own constraints, and the 1.0 stages run in a build folder of their own, with the
# spare cells, the host output registers gathered and the reset trees as three more stages before
# detailed placement.

R12_BUILD ?= $(BUILD)/r12
R12_SRC := $(R12_BUILD)/src
R12_FLOW := $(R12_BUILD)/flow
R12_PATCHES := eco/rtl.patch eco/tb.patch gating/rtl.patch gating/reset_zero.patch
R12_DESIGN := $(R12_SRC)/design.json
R12_NETLIST := $(R12_FLOW)/synth/$(TOP).v
R12_SYNTH_SDC := constraints/bindura_synth_1v2.sdc

# The copies name their files by path from the project's root, so the list is known before they exist
R12_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R12_DESIGN)'))['files']))")

# Every 1.2 target is a make of the 1.0 rules with the release's folder and settings on its command
# line, so that none of them reaches a recipe of 1.0
r12_make = $(MAKE) RELEASE=1v2 BUILD=$(R12_BUILD) SIGNOFF_TOML=signoff/$(TOP)_1v2.toml \
    RTL="$(R12_RTL)" SYNTH_SDC=$(R12_SYNTH_SDC) SYNTH_READ="$(R12_SYNTH_SDC) $(SDC_READ)" \
    BENCH_DIR=$(R12_BUILD)/bench BENCH_FILES="$(addprefix $(R12_SRC)/,$(BENCH_FILES))"

.PHONY: r12-sources r12-synth r12-dplace r12-gds r12-views r12-ci-flow r12-own-checks r12-own-checks-bad \
    r12-clock-report

$(eval $(call stamp,r12_sources,$(RTL) $(wildcard tb/*.sv) design.json $(R12_PATCHES) eco/apply.py))

r12-sources: $(R12_DESIGN)
$(R12_DESIGN): $(STAMPS)/r12_sources.sha
	python3 eco/apply.py $(R12_SRC) $(R12_PATCHES)

# Synthesis, which must infer the same gates on the SRAM read data registers as 1.0 and no others
r12-synth: $(R12_DESIGN)
	$(r12_make) synth
	$(call check_inferred_gates,$(R12_FLOW)/synth)

# The release 1.2 stages before detailed placement: spare clusters, the host output registers gathered
# about the HO_CLK flop, then the reset trees. These rules serve the make that r12_make starts.
$(eval $(call stamp,spares,flow/spares.tcl flow/spare_cells.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,spares_db,$(FLOW)/5_1_spares.odb))
$(eval $(call stamp,host_output,flow/host_output.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,host_output_db,$(FLOW)/5_2_host_output.odb))
$(eval $(call stamp,reset_tree,flow/reset_tree.tcl $(LAYOUT_COMMON) $(SDC_READ)))
$(eval $(call stamp,reset_tree_db,$(FLOW)/5_3_reset_tree.odb))

$(FLOW)/5_1_spares.odb: $(STAMPS)/scan_stitch_db.sha $(STAMPS)/spares.sha
	$(call run_stage,spares,$(SCAN_STITCH),$@,)
	grep '^spares:' $(basename $@).log

$(FLOW)/5_2_host_output.odb: $(STAMPS)/spares_db.sha $(STAMPS)/host_output.sha
	$(call run_stage,host_output,$(FLOW)/5_1_spares.odb,$@,)
	grep '^host output:' $(basename $@).log

$(FLOW)/5_3_reset_tree.odb: $(STAMPS)/host_output_db.sha $(STAMPS)/reset_tree.sha
	$(call run_stage,reset_tree,$(FLOW)/5_2_host_output.odb,$@,$(SDC_FUNC))
	grep '^reset tree:' $(basename $@).log

# The release 1.2 stage after the tree: the host output registers on one branch
$(eval $(call stamp,host_branch,flow/host_branch.tcl flow/host_tree.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,host_branch_db,$(FLOW)/7_1_host_branch.odb))

HOST_BRANCH_IN ?= $(FLOW)/7_cts.odb
HOST_BRANCH_IN_STAMP ?= cts_db

$(FLOW)/7_1_host_branch.odb: $(STAMPS)/$(HOST_BRANCH_IN_STAMP).sha $(STAMPS)/host_branch.sha
	$(call run_stage,host_branch,$(HOST_BRANCH_IN),$@,)
	grep '^host branch:' $(basename $@).log

r12-dplace: r12-synth
	$(r12_make) dplace picture

r12-gds: r12-synth
	$(r12_make) gds

r12-views: r12-gds
	$(r12_make) views

# What CI runs of release 1.2's layout: the flow through placement, the floorplan check and its bad input,
# the placed netlist against the 1.2 RTL, the early sign-off check, and the proof against 1.1
# The proof and its three bad inputs are independent and run side by side: one after another they took
# 6 to 12 minutes of CI's 20 (runs/ record 016, run 59)
r12-ci-flow: r12-synth
	$(r12_make) ci-flow
	$(MAKE) -j 4 r12-proof r12-proof-bad

r12-own-checks: r12-views
	$(r12_make) own-checks gating-coverage host-output-branch

# A written gate whose scan enable is tied low must fail the scan shift (the mutant that the bench, which
# runs no scan, cannot see)
r12-own-checks-bad:
	$(r12_make) own-checks-bad gating-coverage-bad scan-shift-bad-gate host-output-branch-bad

# The clock report of the 1.2 layout, committed beside those of 1.0 and 1.1
r12-clock-report: r12-views
	$(r12_make) clock-report CLOCK_REPORT=doc/clock_report_1v2.txt CLOCK_REPORT_TITLE="the release 1.2 layout" \
	    CLOCK_REPORT_TARGET=r12-clock-report CLOCK_REPORT_SOURCES="flow constraints gating eco/rtl.patch"

# Release 1.2 against revision 1.1, register by register, with the clock gates taken as enables
R12_PROOF = $(realpath $(BUILD))/r12/proof

.PHONY: r12-proof r12-proof-bad
r12-proof: eco-synth r12-synth
	$(call run_release_proof,$(R12_PROOF)/good,$(ECO_NETLIST),$(R12_NETLIST),proof)

# Bad inputs: the 1.2 sources with one fault each on top, which the proof must not pass: it finds the
# difference, or for a load made late by a new register, the register that 1.1 lacks
R12_BAD_CASES := gating_late_load gating_reset_value gating_missed_clear
r12_bad_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R12_BUILD)/bad/$(1)/src/design.json'))['files']))")

.PHONY: $(addprefix r12-proof-bad-,$(R12_BAD_CASES))
$(addprefix r12-proof-bad-,$(R12_BAD_CASES)): r12-proof-bad-%: eco-synth
	python3 eco/apply.py $(R12_BUILD)/bad/$*/src $(R12_PATCHES) tests/cases/$*.patch
	mkdir -p $(R12_BUILD)/bad/$*/synth
	$(MAKE) r12-bad-synth-$*

$(addprefix r12-bad-synth-,$(R12_BAD_CASES)): r12-bad-synth-%:
	$(call run_synth_files,$(R12_BUILD)/bad/$*/synth,$(R12_SYNTH_SDC),$(call r12_bad_rtl,$*))
	$(call run_release_proof,$(R12_PROOF)/bad_$*,$(ECO_NETLIST),$(R12_BUILD)/bad/$*/synth/$(TOP).v,difference)

r12-proof-bad: $(addprefix r12-proof-bad-,$(R12_BAD_CASES))

# Trial for the four groups with a non-zero reset value (specification, The gated groups), before
# gating/reset_zero.patch gated them: their gates held open while the reset is low
# (tests/cases/gating_reset_open.patch on the 1.2 sources without gating/reset_zero.patch). It runs the
# twelve bench runs and the proof against 1.1, and fails while either fails (runs/ record 016).
R12_TRIAL := $(R12_BUILD)/trial/gating_reset_open
r12_trial_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R12_TRIAL)/src/design.json'))['files']))")

.PHONY: r12-reset-open-trial r12-reset-open-trial-run
r12-reset-open-trial: eco-synth
	python3 eco/apply.py $(R12_TRIAL)/src $(filter-out gating/reset_zero.patch,$(R12_PATCHES)) \
	    tests/cases/gating_reset_open.patch
	mkdir -p $(R12_TRIAL)/synth
	$(MAKE) r12-reset-open-trial-run

r12-reset-open-trial-run:
	$(call run_synth_files,$(R12_TRIAL)/synth,$(R12_SYNTH_SDC),$(r12_trial_rtl))
	$(call eco_bench_make,bench,$(R12_TRIAL)/bench,$(R12_TRIAL)/src)
	$(call run_release_proof,$(R12_PROOF)/trial_gating_reset_open,$(ECO_NETLIST),$(R12_TRIAL)/synth/$(TOP).v,proof)

# The released layouts as rebuilt here: 1.0's netlist, placed and final DEF and the netlists and final
# DEFs of 1.1, 1.2 and 1.3 must equal the digests in signoff/released.sha256 (hi_reset/hi_reset.mk
# adds the 1.3 layout to the prerequisites). CI checks the two that it builds anyway.
.PHONY: release-hashes release-hashes-placed
release-hashes-placed: synth dplace
	grep -E ' build/flow/(synth/bindura\.v|6_dplace\.def)$$' signoff/released.sha256 | sha256sum --check

release-hashes: gds eco-gds r12-gds
	sha256sum --check signoff/released.sha256

# Every bench run on the 1.2 RTL with the SPI read data assertion, as make bench runs them on 1.0's
.PHONY: r12-bench
r12-bench: $(R12_DESIGN)
	$(call eco_bench_make,bench,$(R12_BUILD)/bench,$(R12_SRC))

# Any target of the 1.0 rules on release 1.2, for work on its layout (make r12-stage-groute)
r12-stage-%: r12-synth
	$(r12_make) $*

# Enable rates, expected saving and gating coverage of release 1.2

# Enable rates of the written gates on the workload run. The locked bench is built on the 1.2 copies as
# tb/bench.mk builds it, with gating/enable_rates.sv bound into every clock_gate.
GATING_DIR ?= $(R12_BUILD)/gating
GATING_BINARY := $(GATING_DIR)/obj/V$(BENCH_TOP)
GATING_ENABLES := $(GATING_DIR)/enables.txt

.PHONY: r12-enable-rates r12-gating-analysis gating-coverage gating-coverage-bad

$(GATING_BINARY): $(R12_DESIGN) gating/enable_rates.sv tb/bench.mk
	@mkdir -p $(GATING_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(GATING_DIR)/obj \
	    $(BENCH_MODELS) $(R12_RTL) $(addprefix $(R12_SRC)/,$(BENCH_FILES)) gating/enable_rates.sv \
	    > $(GATING_DIR)/build.log 2>&1 || (grep -E '%Error' $(GATING_DIR)/build.log | head -20; exit 1)

# The counters print from their final blocks, after BENCH PASS, so the pass test skips their lines
r12-enable-rates: $(GATING_ENABLES)
$(GATING_ENABLES): $(GATING_BINARY)
	$(GATING_BINARY) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(GATING_DIR)/workload.log 2>&1; \
	last=$$(grep -v -E '^(- |ENABLE )' $(GATING_DIR)/workload.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(GATING_DIR)/workload.log; then \
	    grep -m3 -E 'BENCH (ERROR|FAIL)|%Error|Assertion' $(GATING_DIR)/workload.log; exit 1; fi
	grep '^ENABLE ' $(GATING_DIR)/workload.log > $@
	@echo "r12-enable-rates: BENCH PASS, $$(wc -l < $@) gates"

# Power of the 1.1 layout on the busy window, the baseline of the saving
GATING_POWER_RUN ?= $(BUILD)/signoff/window_1v1
GATING_POWER ?= $(GATING_POWER_RUN)/power/instances.tsv

$(GATING_POWER):
	$(MAKE) eco-gds
	signoff run signoff/$(TOP)_1v1_window.toml --only power --out $(GATING_POWER_RUN)

# Flops, rates and expected saving by unit and domain, with the coverage per domain
r12-gating-analysis: $(GATING_ENABLES) $(GATING_POWER) gating/analysis.py r12-synth
	python3 gating/analysis.py $(GATING_ENABLES) $(R12_NETLIST) $(GATING_POWER) > $(GATING_DIR)/analysis.rst; \
	status=$$?; cat $(GATING_DIR)/analysis.rst; exit $$status

# Gating coverage per domain on the layout. These two rules serve the make that r12_make starts, as own-checks
# does. A bar is the coverage of the analysis (specification, Release 1.2, The gated groups) rounded down.
GATING_COVERAGE ?= core_clk 79 rx_clk 67 hi_clk 89 spi_sclk 69

gating-coverage: $(CHECK_FINAL) scripts/gating_coverage.tcl scripts/read_layout.tcl
	@mkdir -p $(OWN)/gating
	STAGE_IN=$(CHECK_FINAL_DEF) GATING_COVERAGE="$(GATING_COVERAGE)" $(OPENROAD_RUN) scripts/gating_coverage.tcl \
	    > $(OWN)/gating/coverage.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|gating coverage|latches)' $(OWN)/gating/coverage.log || tail -20 $(OWN)/gating/coverage.log; \
	exit $$status

# A third of the gates bypassed in the placed layout must take a domain below its bar
gating-coverage-bad: $(CHECK_PLACED) scripts/gating_coverage.tcl scripts/read_layout.tcl tests/cases/gating_coverage_bad.tcl
	@mkdir -p $(OWN)/gating
	STAGE_IN=$(CHECK_PLACED_DEF) STAGE_EDIT=tests/cases/gating_coverage_bad.tcl GATING_COVERAGE="$(GATING_COVERAGE)" \
	    $(OPENROAD_RUN) scripts/gating_coverage.tcl > $(OWN)/gating/coverage_bad.log 2>&1; status=$$?; \
	$(call expected_failure,gating-coverage,$(OWN)/gating/coverage_bad.log,^FAIL gating_coverage [a-z_]+: [0-9.]+% of the flops)

# The registers that launch the forwarded host output bus on one branch of the core_clk tree (specification,
# Clock gating). These two rules serve the make that r12_make starts, as own-checks does.
.PHONY: host-output-branch host-output-branch-bad
host-output-branch: $(CHECK_FINAL) scripts/host_output_branch.tcl scripts/read_layout.tcl
	@mkdir -p $(OWN)/branch
	STAGE_IN=$(CHECK_FINAL_DEF) $(OPENROAD_RUN) scripts/host_output_branch.tcl > $(OWN)/branch/branch.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(OWN)/branch/branch.log || tail -20 $(OWN)/branch/branch.log; exit $$status

# HO_DATA[0] moved to a leaf that another net feeds must fail it
host-output-branch-bad: $(CHECK_FINAL) scripts/host_output_branch.tcl scripts/read_layout.tcl \
    tests/cases/host_output_branch_bad.tcl
	@mkdir -p $(OWN)/branch
	STAGE_IN=$(CHECK_FINAL_DEF) STAGE_EDIT=tests/cases/host_output_branch_bad.tcl $(OPENROAD_RUN) \
	    scripts/host_output_branch.tcl > $(OWN)/branch/branch_bad.log 2>&1; status=$$?; \
	$(call expected_failure,host-output-branch,$(OWN)/branch/branch_bad.log,^FAIL host_output_branch: 18 registers on [0-9]+ leaf nets fed by [2-9])

# The small picture of the routed 1.2 layout in the README
.PHONY: r12-readme-picture
r12-readme-picture: r12-gds
	$(r12_make) $(R12_FLOW)/routed.png
	mkdir -p doc/images
	convert $(R12_FLOW)/routed.png -resize 560x560 -colors 64 doc/images/routed_1v2.png

# The routed 1.2 netlist against the 1.2 RTL, which stands in for the sign-off rtl check (signoff/pending).
# final-equivalence serves the make that r12_make starts.
.PHONY: r12-final-equivalence final-equivalence
r12-final-equivalence: r12-gds
	$(r12_make) final-equivalence

$(FLOW)/final.v: $(STAMPS)/final_db.sha
	$(call write_netlist,$(FINAL),$@)

final-equivalence: $(FLOW)/final.v
	$(call run_equivalence,$(realpath $(BUILD))/final_equivalence,$(realpath $(FLOW)/final.v),$(realpath $(FLOW)/synth/hints))

# The worst clock gate enable paths and reset recovery and removal of the 1.2 layout, in every mode at
# slow and fast. enable-paths serves the make that r12_make starts.
.PHONY: r12-enable-paths enable-paths
r12-enable-paths: r12-views
	$(r12_make) enable-paths

enable-paths: $(CHECK_FINAL) $(VIEW_SPEFS) scripts/enable_paths.tcl scripts/corner_layout.tcl $(SDC_MODES_READ)
	@mkdir -p $(OWN)/enable
	@rm -f $(OWN)/enable/report.txt
	for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	    STAGE_IN=$(CHECK_FINAL_DEF) STAGE_SDC=$(call mode_sdc,$$mode) SPEF=$(call CORNER_SPEF,$$corner) CORNER=$$corner \
	        REPORT=$(OWN)/enable/report_$${mode}_$$corner.txt $(OPENROAD_RUN) scripts/enable_paths.tcl \
	        > $(OWN)/enable/report_$${mode}_$$corner.log 2>&1 || { tail -5 $(OWN)/enable/report_$${mode}_$$corner.log; exit 1; }; \
	    cat $(OWN)/enable/report_$${mode}_$$corner.txt >> $(OWN)/enable/report.txt; \
	done; done
	cat $(OWN)/enable/report.txt
