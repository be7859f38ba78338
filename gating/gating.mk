# Release 1.2: clock gating for core power. The 1.1 sources with gating/rtl.patch on top, synthesized
# with the release's own constraints, and the 1.0 stages run in a build folder of their own, with the
# spare cells and the reset trees as two more stages before detailed placement.

R12_BUILD ?= $(BUILD)/r12
R12_SRC := $(R12_BUILD)/src
R12_FLOW := $(R12_BUILD)/flow
R12_PATCHES := eco/rtl.patch eco/tb.patch gating/rtl.patch
R12_DESIGN := $(R12_SRC)/design.json
R12_NETLIST := $(R12_FLOW)/synth/$(TOP).v
R12_SYNTH_SDC := constraints/bindura_synth_1v2.sdc

# The copies name their files by path from the project's root, so the list is known before they exist
R12_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R12_DESIGN)'))['files']))")

# Every 1.2 target is a make of the 1.0 rules with the release's folder and settings on its command
# line, so that none of them reaches a recipe of 1.0
r12_make = $(MAKE) RELEASE=1v2 BUILD=$(R12_BUILD) SIGNOFF_TOML=signoff/$(TOP)_1v2.toml \
    RTL="$(R12_RTL)" SYNTH_SDC=$(R12_SYNTH_SDC) SYNTH_READ="$(R12_SYNTH_SDC) $(SDC_READ)"

.PHONY: r12-sources r12-synth r12-dplace r12-gds r12-views r12-ci-flow r12-own-checks r12-own-checks-bad

$(eval $(call stamp,r12_sources,$(RTL) $(wildcard tb/*.sv) design.json $(R12_PATCHES) eco/apply.py))

r12-sources: $(R12_DESIGN)
$(R12_DESIGN): $(STAMPS)/r12_sources.sha
	python3 eco/apply.py $(R12_SRC) $(R12_PATCHES)

# Synthesis, which must infer the same gates on the SRAM read data registers as 1.0 and no others
r12-synth: $(R12_DESIGN)
	$(r12_make) synth
	$(call check_inferred_gates,$(R12_FLOW)/synth)

# The release 1.2 stages before detailed placement: spare clusters, then the reset trees. These rules
# serve the make that r12_make starts.
$(eval $(call stamp,spares,flow/spares.tcl flow/spare_cells.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,spares_db,$(FLOW)/5_1_spares.odb))
$(eval $(call stamp,reset_tree,flow/reset_tree.tcl $(LAYOUT_COMMON) $(SDC_READ)))
$(eval $(call stamp,reset_tree_db,$(FLOW)/5_2_reset_tree.odb))

$(FLOW)/5_1_spares.odb: $(STAMPS)/scan_stitch_db.sha $(STAMPS)/spares.sha
	$(call run_stage,spares,$(SCAN_STITCH),$@,)
	grep '^spares:' $(basename $@).log

$(FLOW)/5_2_reset_tree.odb: $(STAMPS)/spares_db.sha $(STAMPS)/reset_tree.sha
	$(call run_stage,reset_tree,$(FLOW)/5_1_spares.odb,$@,$(SDC_FUNC))
	grep '^reset tree:' $(basename $@).log

r12-dplace: r12-synth
	$(r12_make) dplace picture

r12-gds: r12-synth
	$(r12_make) gds

r12-views: r12-gds
	$(r12_make) views

# What CI runs of release 1.2's layout: the flow through placement, the floorplan check and its bad input,
# the placed netlist against the 1.2 RTL, the early sign-off check, and the proof against 1.1
r12-ci-flow: r12-synth
	$(r12_make) ci-flow
	$(MAKE) r12-proof r12-proof-bad

r12-own-checks: r12-views
	$(r12_make) own-checks gating-coverage

r12-own-checks-bad:
	$(r12_make) own-checks-bad gating-coverage-bad

# Release 1.2 against revision 1.1, register by register, with the clock gates taken as enables
R12_PROOF = $(realpath $(BUILD))/r12/proof

.PHONY: r12-proof r12-proof-bad
r12-proof: eco-synth r12-synth
	$(call run_release_proof,$(R12_PROOF)/good,$(ECO_NETLIST),$(R12_NETLIST),0)

# Bad inputs: the 1.2 sources with one fault each on top, where the proof must find a difference (exit 1,
# not 2 for no answer)
R12_BAD_CASES := gating_late_load gating_reset_value gating_missed_clear
r12_bad_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R12_BUILD)/bad/$(1)/src/design.json'))['files']))")

.PHONY: $(addprefix r12-proof-bad-,$(R12_BAD_CASES))
$(addprefix r12-proof-bad-,$(R12_BAD_CASES)): r12-proof-bad-%: eco-synth
	python3 eco/apply.py $(R12_BUILD)/bad/$*/src $(R12_PATCHES) tests/cases/$*.patch
	mkdir -p $(R12_BUILD)/bad/$*/synth
	$(MAKE) r12-bad-synth-$*

$(addprefix r12-bad-synth-,$(R12_BAD_CASES)): r12-bad-synth-%:
	$(call run_synth_files,$(R12_BUILD)/bad/$*/synth,$(R12_SYNTH_SDC),$(call r12_bad_rtl,$*))
	$(call run_release_proof,$(R12_PROOF)/bad_$*,$(ECO_NETLIST),$(R12_BUILD)/bad/$*/synth/$(TOP).v,1)

r12-proof-bad: $(addprefix r12-proof-bad-,$(R12_BAD_CASES))

# The released layouts as rebuilt here: 1.0's netlist, placed and final DEF and 1.1's netlist and final
# DEF must equal the digests in signoff/released.sha256. CI checks the two that it builds anyway.
.PHONY: release-hashes release-hashes-placed
release-hashes-placed: synth dplace
	grep -E ' build/flow/(synth/bindura\.v|6_dplace\.def)$$' signoff/released.sha256 | sha256sum --check

release-hashes: gds eco-gds
	sha256sum --check signoff/released.sha256

# Every bench run on the 1.2 RTL with the SPI read data assertion, as make bench runs them on 1.0's
.PHONY: r12-bench
r12-bench: $(R12_DESIGN)
	$(call eco_bench_make,bench,$(R12_BUILD)/bench,$(R12_SRC))
