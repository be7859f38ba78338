# Hand-off views of the routed chip, included by the top Makefile after the layout flow

VIEWS ?= $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_LEF := $(VIEWS)/$(TOP).lef
VIEW_NETLIST := $(VIEWS)/$(TOP).v
VIEW_SDCS := $(addprefix $(VIEWS)/,$(notdir $(SDC_MODES)))
VIEW_SDC_FUNC := $(VIEWS)/$(notdir $(SDC_FUNC))
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)

# The routed chip that the views are made from and read back against, and the files they depend on
# Another layout's views name its files here, and depend on files that no rule of this flow makes.
VIEW_DB ?= $(FINAL)
VIEW_DEF ?= $(FINAL_DEF)
VIEW_GDS ?= $(FINAL_GDS)
VIEW_GDS_DEPS ?= $(FINAL_GDS)
VIEW_DEPS ?= $(STAMPS)/final_db.sha $(STAMPS)/views.sha
VIEW_SDC_DEPS ?= $(STAMPS)/views_sdc.sha
VIEW_DEF_DEPS ?= $(STAMPS)/final_db.sha

.PHONY: views

$(eval $(call stamp,views,flow/views.tcl $(LAYOUT_COMMON) $(SDC_MODES_READ)))
$(eval $(call stamp,views_sdc,$(VIEW_SDC_FUNC)))

views: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS)

# Abstract, netlist and the constraints of every mode, in one session
$(VIEW_LEF): $(VIEW_DEPS)
	mkdir -p $(@D)
	$(call run_stage,views,$(VIEW_DB),$@,$(SDC_MODES))

$(VIEW_NETLIST) $(VIEW_SDCS): $(VIEW_LEF)

# Parasitics and timing model, one session a corner, from the functional constraints written above
$(VIEWS)/$(TOP)_%.lib: $(VIEW_DEPS) $(VIEW_SDC_DEPS)
	CORNER=$* $(call run_stage,views,$(VIEW_DB),$@,$(VIEW_SDC_FUNC))

$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP)_%.lib ;

# Read-back of each view by the tool that uses it, against the routed DEF
VIEW_CHECK := $(VIEWS)/check
VIEW_SIGNATURE := $(VIEW_CHECK)/def.sig
VIEW_TIMING_RUNS := func_slow shift_slow capture_slow func_typ func_fast
TIMER := sta -no_init -no_splash -exit

.PHONY: views-check views-check-layout views-check-timing views-check-model views-check-gds views-check-bad

views-check: views-check-layout views-check-timing views-check-model views-check-gds

$(VIEW_SIGNATURE): $(VIEW_DEF_DEPS) scripts/views_layout.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	DEF=$(VIEW_DEF) SIGNATURE=$@ $(call run_layout_script,scripts/views_layout.tcl,$(VIEW_CHECK)/def.log) \
	    || (tail -20 $(VIEW_CHECK)/def.log; exit 1)

# Abstract and netlist in the layout tool
views-check-layout: $(VIEW_SIGNATURE) $(VIEW_LEF) $(VIEW_NETLIST)
	LEF=$(VIEW_LEF) NETLIST=$(VIEW_NETLIST) SIGNATURE=$(VIEW_SIGNATURE) \
	    $(call run_layout_script,scripts/views_layout.tcl,$(VIEW_CHECK)/layout.log); status=$$?; \
	grep -E '^(PASS|FAIL|abstract|netlist|Error)' $(VIEW_CHECK)/layout.log; \
	[ $$status -eq 0 ] && grep -q '^PASS' $(VIEW_CHECK)/layout.log

# Each mode's constraints at slow, and each corner's parasitics in the functional mode
views-check-timing: $(VIEW_NETLIST) $(VIEW_SDCS) $(VIEW_SPEFS) scripts/views_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	@for run in $(VIEW_TIMING_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    CORNER=$$corner SDC=$(VIEWS)/$(TOP)_$$mode.sdc NETLIST=$(VIEW_NETLIST) SPEF=$(VIEWS)/$(TOP)_$$corner.spef \
	        WORK=$(VIEW_CHECK) $(TIMER) scripts/views_timing.tcl > $(VIEW_CHECK)/$$run.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|spef|unconstrained|report|Error)' $(VIEW_CHECK)/$$run.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $(VIEW_CHECK)/$$run.log || exit 1; \
	done

# Each corner's timing model in a wrapper, under the functional constraints
views-check-model: $(VIEW_NETLIST) $(VIEW_LIBS) $(SDC_READ) scripts/views_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	@for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner MODEL=$(VIEWS)/$(TOP)_$$corner.lib SDC=$(SDC_FUNC) NETLIST=$(VIEW_NETLIST) WORK=$(VIEW_CHECK) \
	        $(TIMER) scripts/views_timing.tcl > $(VIEW_CHECK)/model_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|model|unconstrained|report|Error)' $(VIEW_CHECK)/model_$$corner.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $(VIEW_CHECK)/model_$$corner.log || exit 1; \
	done

# The GDS in KLayout
views-check-gds: $(VIEW_GDS_DEPS) scripts/views_gds.py
	@mkdir -p $(VIEW_CHECK)
	$(PYTHON_EXE) scripts/views_gds.py $(VIEW_GDS) $(VIEW_DEF) > $(VIEW_CHECK)/gds.log 2>&1; status=$$?; \
	cat $(VIEW_CHECK)/gds.log; [ $$status -eq 0 ] && grep -q '^PASS' $(VIEW_CHECK)/gds.log

# Every read-back on a broken copy of its view must fail with the expected line
VIEW_BAD := $(VIEW_CHECK)/bad
views-check-bad: $(VIEW_SIGNATURE) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SDC_FUNC) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_GDS_DEPS) \
    scripts/views_layout.tcl scripts/views_timing.tcl scripts/views_gds.py tests/cases/views_break.py
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	$(PYTHON_EXE) tests/cases/views_break.py lef $(VIEW_LEF) $(VIEW_BAD)/$(TOP).lef
	$(PYTHON_EXE) tests/cases/views_break.py netlist $(VIEW_NETLIST) $(VIEW_BAD)/$(TOP).v
	$(PYTHON_EXE) tests/cases/views_break.py sdc $(VIEW_SDC_FUNC) $(VIEW_BAD)/$(notdir $(VIEW_SDC_FUNC))
	$(PYTHON_EXE) tests/cases/views_break.py spef $(VIEWS)/$(TOP)_slow.spef $(VIEW_BAD)/$(TOP)_slow.spef
	$(PYTHON_EXE) tests/cases/views_break.py lib $(VIEWS)/$(TOP)_slow.lib $(VIEW_BAD)/$(TOP)_slow.lib
	$(PYTHON_EXE) tests/cases/views_break.py gds $(VIEW_GDS) $(VIEW_BAD)/$(TOP).gds
	LEF=$(VIEW_BAD)/$(TOP).lef NETLIST=$(VIEW_BAD)/$(TOP).v SIGNATURE=$(VIEW_SIGNATURE) \
	    $(call run_layout_script,scripts/views_layout.tcl,$(VIEW_BAD)/layout.log); status=$$?; \
	$(call expected_failure,views-check-layout abstract,$(VIEW_BAD)/layout.log,^FAIL abstract: pin SPI_MISO); \
	$(call expected_failure,views-check-layout netlist,$(VIEW_BAD)/layout.log,^FAIL netlist)
	CORNER=slow SDC=$(VIEW_BAD)/$(notdir $(VIEW_SDC_FUNC)) NETLIST=$(VIEW_NETLIST) SPEF=$(VIEW_BAD)/$(TOP)_slow.spef \
	    WORK=$(VIEW_BAD) $(TIMER) scripts/views_timing.tcl > $(VIEW_BAD)/timing.log 2>&1; status=$$?; \
	$(call expected_failure,views-check-timing sdc,$(VIEW_BAD)/timing.log,^FAIL sdc func); \
	$(call expected_failure,views-check-timing spef,$(VIEW_BAD)/timing.log,^FAIL spef slow)
	CORNER=slow MODEL=$(VIEW_BAD)/$(TOP)_slow.lib SDC=$(SDC_FUNC) NETLIST=$(VIEW_NETLIST) WORK=$(VIEW_BAD) \
	    $(TIMER) scripts/views_timing.tcl > $(VIEW_BAD)/model.log 2>&1; status=$$?; \
	$(call expected_failure,views-check-model,$(VIEW_BAD)/model.log,^FAIL model: pin SPI_MIS)
	$(PYTHON_EXE) scripts/views_gds.py $(VIEW_BAD)/$(TOP).gds $(VIEW_DEF) > $(VIEW_BAD)/gds.log 2>&1; status=$$?; \
	$(call expected_failure,views-check-gds,$(VIEW_BAD)/gds.log,^FAIL gds: top cells)
	@echo "views-check-bad: every read-back failed on its broken view"
