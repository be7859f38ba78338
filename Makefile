# Bindura-SRIO: synthesis and the layout flow through placement, with their checks

TOP := bindura
THREADS ?= 8
BUILD := build
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamp

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC := constraints/bindura_func.sdc
SDC_READ := $(SDC_FUNC) constraints/bindura_common.sdc
SDC_MODES := $(SDC_FUNC) constraints/bindura_shift.sdc constraints/bindura_capture.sdc
SDC_MODES_READ := $(SDC_MODES) constraints/bindura_common.sdc constraints/bindura_test.sdc
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl

# Synthesis constraints, which a release may replace (gating/gating.mk)
SYNTH_SDC ?= $(SDC_FUNC)
SYNTH_READ ?= $(SDC_READ)
SIGNOFF_TOML ?= signoff/$(TOP).toml

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_SIZES := 1024x32 512x32 256x48 256x16

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk

NETLIST := $(FLOW)/synth/$(TOP).v
FLOORPLAN := $(FLOW)/1_floorplan.odb
GRID := $(FLOW)/2_grid.odb
SCAN_SWAP := $(FLOW)/3_scan_swap.odb
PLACE := $(FLOW)/4_place.odb
SCAN_STITCH := $(FLOW)/5_scan_stitch.odb
DPLACE := $(FLOW)/6_dplace.odb
PLACED_DEF := $(FLOW)/6_dplace.def
PLACED_NETLIST := $(FLOW)/6_dplace.v
PICTURE := $(FLOW)/placed.png
ROUTED_PICTURE := $(FLOW)/routed.png

# Detailed placement reads the stitched design, and global routing the built tree (flow/backend.mk); in
# releases 1.2 to 1.4 each reads the design after the release's own stages (gating/gating.mk): spare cells,
# host output registers and reset trees before detailed placement, the host output branch after the tree,
# which in 1.4 reads the host output leaves stage (hi_reset/hi_reset.mk)
DPLACE_IN := $(SCAN_STITCH)
DPLACE_IN_STAMP := scan_stitch_db
GROUTE_IN := $(FLOW)/7_cts.odb
GROUTE_IN_STAMP := cts_db
ifneq ($(filter $(RELEASE),1v2 1v3 1v4),)
DPLACE_IN := $(FLOW)/5_3_reset_tree.odb
DPLACE_IN_STAMP := reset_tree_db
GROUTE_IN := $(FLOW)/7_1_host_branch.odb
GROUTE_IN_STAMP := host_branch_db
endif
ifeq ($(RELEASE),1v4)
HOST_BRANCH_IN := $(FLOW)/7_0_host_leaves.odb
HOST_BRANCH_IN_STAMP := host_leaves_db
endif

.PHONY: signoff readme-picture unit-sizes all synth floorplan grid place scan dplace picture check-floorplan check-floorplan-bad early equivalence ci-flow ci FORCE
.DELETE_ON_ERROR:

all: dplace

# Content stamps: a stage is redone when what it reads changes, whatever the file dates say.
# A stamp file is rewritten only when the hash of its inputs differs.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(SYNTH_READ)))
$(eval $(call stamp,netlist,$(NETLIST)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,floorplan_db,$(FLOORPLAN)))
$(eval $(call stamp,grid,flow/grid.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,grid_db,$(GRID)))
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,scan_swap_db,$(SCAN_SWAP)))
$(eval $(call stamp,place,flow/place.tcl $(LAYOUT_COMMON) $(SDC_READ)))
$(eval $(call stamp,place_db,$(PLACE)))
$(eval $(call stamp,scan_stitch,flow/scan_stitch.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,scan_stitch_db,$(SCAN_STITCH)))
$(eval $(call stamp,dplace,flow/dplace.tcl $(LAYOUT_COMMON) $(SDC_READ)))
$(eval $(call stamp,picture,flow/picture.tcl flow/settings.tcl))
$(eval $(call stamp,dplace_db,$(DPLACE)))

# Synthesis at the slow corner
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(@D)
	$(call run_synth,$(@D),$(SYNTH_SDC))

# Layout stages, each reading the database of the one before
floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(STAMPS)/netlist.sha $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,$(NETLIST),$@,)
	grep '^floorplan:' $(basename $@).log

grid: $(GRID)
$(GRID): $(STAMPS)/floorplan_db.sha $(STAMPS)/grid.sha
	$(call run_stage,grid,$(FLOORPLAN),$@,)

$(SCAN_SWAP): $(STAMPS)/grid_db.sha $(STAMPS)/scan_swap.sha
	$(call run_stage,scan_swap,$(GRID),$@,)

place: $(PLACE)
$(PLACE): $(STAMPS)/scan_swap_db.sha $(STAMPS)/place.sha
	$(call run_stage,place,$(SCAN_SWAP),$@,$(SDC_FUNC))

scan: $(SCAN_STITCH)
$(SCAN_STITCH): $(STAMPS)/place_db.sha $(STAMPS)/scan_stitch.sha
	$(call run_stage,scan_stitch,$(PLACE),$@,)
	grep '^scan' $(basename $@).log

dplace: $(DPLACE)
$(DPLACE): $(STAMPS)/$(DPLACE_IN_STAMP).sha $(STAMPS)/dplace.sha
	$(call run_stage,dplace,$(DPLACE_IN),$@,$(SDC_FUNC))
	cat $(basename $@).timing.txt

$(PLACED_DEF): $(DPLACE)

# Picture of the placed chip
picture: $(PICTURE)
$(PICTURE): $(STAMPS)/dplace_db.sha $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(PLACED_DEF) STAGE_OUT=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
	test -s $@

# The small picture in the README, made from the placed chip's picture
readme-picture: $(ROUTED_PICTURE)
	mkdir -p doc/images
	convert $(ROUTED_PICTURE) -resize 560x560 -colors 64 doc/images/routed.png

# Floorplan and scan targets held against the placed design and the settings
# Another layout's check names its DEF and the file to depend on instead, as for the own checks.
CHECK_PLACED ?= $(STAMPS)/dplace_db.sha
CHECK_PLACED_DEF ?= $(PLACED_DEF)
check-floorplan: $(CHECK_PLACED)
	STAGE_IN=$(CHECK_PLACED_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same check must fail on a layout that breaks the rules
check-floorplan-bad: $(STAMPS)/dplace_db.sha
	STAGE_IN=$(PLACED_DEF) STAGE_EDIT=tests/cases/floorplan_bad.tcl \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW)/check_bad.log 2>&1; \
	status=$$?; cat $(FLOW)/check_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the bad layout passed"; exit 1; fi; \
	for rule in $$(sed -n 's/^# expect: //p' tests/cases/floorplan_bad.tcl); do \
	    grep -q "^FAIL $$rule" $(FLOW)/check_bad.log || { echo "check-floorplan-bad: $$rule was not reported"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: every planted fault was found"

# Constraints and taps on the placed design, in every mode and corner
early: $(STAMPS)/dplace_db.sha
	signoff run $(SIGNOFF_TOML) --early $(PLACED_DEF)

# The flow's last netlist against the RTL
$(PLACED_NETLIST): $(DPLACE)
	$(call write_netlist,$(DPLACE),$@)

equivalence: $(PLACED_NETLIST) $(NETLIST)
	$(call run_equivalence,$(realpath $(BUILD))/equivalence,$(realpath $(PLACED_NETLIST)),$(realpath $(FLOW)/synth/hints))

# Logic cells of each unit, from a synthesis that keeps every module
unit-sizes: $(RTL) $(SDC_FUNC)
	mkdir -p $(FLOW)/units
	$(call run_unit_sizes,$(FLOW)/units)
	python3 scripts/unit_sizes.py $(FLOW)/units/cells_by_unit.txt

# What CI runs of the layout: the flow through placement and scan, and the checks above
ci-flow: dplace picture
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) equivalence
	$(MAKE) early

# The landing checks: lock, design, bench, coverage and mutants by the sign-off command, the lock, design
# and bench of revisions 1.1 to 1.4, the 1.3 bench phases failing on 1.2 and the 1.4 phase on 1.3, then the
# layout of 1.0 with its digests, release 1.2 through placement with its proofs, and releases 1.3 and 1.4
# through placement
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function
	$(MAKE) eco-sources
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_eco
	$(MAKE) r12-sources
	signoff run signoff/$(TOP)_1v2.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_1v2
	$(MAKE) r13-sources
	signoff run signoff/$(TOP)_1v3.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_1v3
	$(MAKE) r13-bench-base
	$(MAKE) r14-sources
	signoff run signoff/$(TOP)_1v4.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_1v4
	$(MAKE) r14-bench-base
	$(MAKE) ci-flow
	$(MAKE) release-hashes-placed
	$(MAKE) r12-ci-flow
	$(MAKE) r13-ci-flow
	$(MAKE) r14-ci-flow

FORCE:

# Clock tree, routing, fill and GDS
-include flow/backend.mk

# Hand-off views of the routed chip
-include flow/views.mk

# The project's own sign-off checks
-include scripts/own_checks.mk

# The own checks and hand-off views of revision 1.1
-include eco/checks.mk

# Proofs of mutants that no bench run can catch
-include formal/formal.mk

# Revision 1.1: the ECO on the released layout, and its testbench
-include eco/eco.mk
-include eco/bench.mk

# Release 1.2: clock gating, a new layout with revision 1.1's function
-include gating/gating.mk

# Release 1.3: repairs on 1.2's design, a new layout on its floorplan and pins
-include repair/repair.mk

# Release 1.4: every frame that a hi reset drops is counted, a new layout on 1.3's design, floorplan and pins
-include hi_reset/hi_reset.mk

# Sign-off from a clean checkout: the five releases' layouts to GDS with their views, the released
# digests of 1.0 to 1.3, the sign-off command on 1.0 and 1.1 side by side, then on 1.2 while the own
# checks of each layout, the 1.1 and 1.2 benches with the SPI read data assertion, the 1.1 bench's bad
# inputs and the proofs of 1.2 run, then on 1.3 and on 1.4, each while its own checks, bench, bench phases
# on the release before and the proof of its routed netlist run, 1.4 after 1.3 whether 1.3 passes or not.
# Three sign-off runs side by side ran out of memory in their DRC.
SIGNOFF_THREADS ?= 7
OWN_CHECK_THREADS ?= 4
signoff: gds views eco-gds eco-synth r12-views r13-views r14-views
	$(MAKE) release-hashes
	$(MAKE) views-check
	$(MAKE) eco-views
	$(r12_make) views-check
	$(r13_make) views-check
	$(r14_make) views-check
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff/$(TOP).log 2>&1 & release=$$!; \
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff/$(TOP)_eco.log 2>&1; eco=$$?; \
	wait $$release; release=$$?; \
	cat $(BUILD)/signoff/$(TOP).log $(BUILD)/signoff/$(TOP)_eco.log; \
	echo "sign-off exit: 1.0 $$release, 1.1 $$eco"; \
	test $$release -eq 0 && test $$eco -eq 0
	signoff run signoff/$(TOP)_1v2.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff/$(TOP)_1v2.log 2>&1 & gating=$$!; \
	$(MAKE) THREADS=$(OWN_CHECK_THREADS) own-checks own-checks-bad views-check-bad eco-own-checks eco-own-checks-bad \
	    r12-own-checks r12-own-checks-bad eco-bench eco-bench-bad r12-bench r12-proof r12-proof-bad r12-final-equivalence; own=$$?; \
	wait $$gating; gating=$$?; \
	cat $(BUILD)/signoff/$(TOP)_1v2.log; \
	echo "sign-off exit: 1.2 $$gating; own checks exit $$own"; \
	test $$gating -eq 0 && test $$own -eq 0
	$(MAKE) r13-signoff-run; repair=$$?; \
	$(MAKE) r14-signoff-run; count=$$?; \
	echo "sign-off runs exit: 1.3 $$repair, 1.4 $$count"; \
	test $$repair -eq 0 && test $$count -eq 0
