# Own checks and hand-off views of revision 1.1, on the layout that the ECO builds from 1.0's routed database

ECO_BUILD ?= $(BUILD)/eco
ECO_LAYOUT = $(ECO_BUILD)/flow/final.odb
ECO_LAYOUT_DEF = $(ECO_BUILD)/flow/final.def
ECO_LAYOUT_GDS = $(ECO_BUILD)/flow/final.gds
ECO_CHANGE_LOG = $(ECO_BUILD)/flow/11_change.log
ECO_DESIGN_JSON = $(ECO_BUILD)/src/design.json
ECO_SCAN_NETLIST = $(ECO_BUILD)/flow/final.v
ECO_STAMPS = $(ECO_BUILD)/own/stamp
ECO_CHECK_RTL = $(if $(wildcard $(ECO_DESIGN_JSON)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN_JSON)'))['files']))"))

ifeq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))
$(error ECO_BUILD must not be $(BUILD), where revision 1.0 is built)
endif

# The checks take the 1.1 layout as it is and never build it. No rule here names its files as
# prerequisites, because the ECO's own rules would then rebuild them. What is made from them depends
# instead on content stamps under ECO_BUILD, and a missing file fails the stamp.
$(ECO_STAMPS)/layout.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_LAYOUT) $(ECO_LAYOUT_DEF) $(ECO_CHANGE_LOG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/gds.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_LAYOUT_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/design.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist for the scan shift simulation
$(ECO_SCAN_NETLIST): $(ECO_STAMPS)/layout.sha flow/netlist.tcl
	$(call write_netlist,$(ECO_LAYOUT),$@)

# The checks run in a make of their own on the 1.1 files, with their results under ECO_BUILD.
# The ECO keeps no tree or placed database, so the final DEF stands in for both, and the chain
# count comes from the ECO stage's log. The floorplan check leaves fill out of the utilization.
ECO_CHECKS = OWN=$(ECO_BUILD)/own VIEWS=$(ECO_BUILD)/views \
    VIEW_DB=$(ECO_LAYOUT) VIEW_DEF=$(ECO_LAYOUT_DEF) VIEW_GDS=$(ECO_LAYOUT_GDS) VIEW_GDS_DEPS=$(ECO_STAMPS)/gds.sha \
    VIEW_DEPS="$(ECO_STAMPS)/layout.sha flow/views.tcl $(LAYOUT_COMMON) $(SDC_MODES_READ)" \
    VIEW_SDC_DEPS=$(ECO_BUILD)/views/$(notdir $(SDC_FUNC)) VIEW_DEF_DEPS=$(ECO_STAMPS)/layout.sha \
    CHECK_RTL="$(ECO_CHECK_RTL)" CHECK_DESIGN=$(ECO_STAMPS)/design.sha \
    CHECK_STITCH=$(ECO_STAMPS)/layout.sha CHECK_STITCH_DEF=$(ECO_LAYOUT_DEF) CHECK_STITCH_LOG=$(ECO_CHANGE_LOG) \
    CHECK_NETLIST=$(ECO_SCAN_NETLIST) SCAN_RUN=final \
    CHECK_TREE=$(ECO_STAMPS)/layout.sha CHECK_TREE_DEF=$(ECO_LAYOUT_DEF) \
    CHECK_FINAL=$(ECO_STAMPS)/layout.sha CHECK_FINAL_DEF=$(ECO_LAYOUT_DEF) \
    CHECK_PLACED=$(ECO_STAMPS)/layout.sha CHECK_PLACED_DEF=$(ECO_LAYOUT_DEF)

.PHONY: eco-views eco-own-checks eco-own-checks-bad eco-clock-report

eco-views:
	$(MAKE) views $(ECO_CHECKS)

eco-own-checks: eco-views
	@test -n "$(ECO_CHECK_RTL)" || { echo "eco-own-checks: no RTL files listed in $(ECO_DESIGN_JSON)"; exit 1; }
	$(MAKE) xcheck scan-shift hold-area clock-insertion clock-slew check-floorplan check-notch pad-list views-check \
	    $(ECO_CHECKS)

# Only the bad inputs made from the 1.1 layout; the others test the checks themselves and stay with 1.0
eco-own-checks-bad: eco-views
	$(MAKE) scan-shift-bad-drop scan-shift-bad-swap views-check-bad $(ECO_CHECKS)
	@echo "eco-own-checks-bad: every check failed on its bad input"

# The report names the commit that made the layout, so new files in these folders must be committed too
ECO_REPORT_SOURCES = flow constraints eco
eco-clock-report: eco-views
	@test -z "$$(git status --porcelain -- $(ECO_REPORT_SOURCES))" || \
	    { echo "eco-clock-report: $(ECO_REPORT_SOURCES) hold changes that are not committed"; \
	      git status --short -- $(ECO_REPORT_SOURCES); exit 1; }
	$(MAKE) clock-report $(ECO_CHECKS) CLOCK_REPORT=doc/clock_report_1v1.txt CLOCK_REPORT_TITLE="the revision 1.1 layout" \
	    CLOCK_REPORT_TARGET=eco-clock-report CLOCK_REPORT_LAYOUT=$(ECO_LAYOUT_DEF) CLOCK_REPORT_SOURCES="$(ECO_REPORT_SOURCES)"
