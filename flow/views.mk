# Hand-off views of the routed chip, included by the top Makefile after the layout flow

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_LEF := $(VIEWS)/$(TOP).lef
VIEW_NETLIST := $(VIEWS)/$(TOP).v
VIEW_SDCS := $(addprefix $(VIEWS)/,$(notdir $(SDC_MODES)))
VIEW_SDC_FUNC := $(VIEWS)/$(notdir $(SDC_FUNC))
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)

.PHONY: views

$(eval $(call stamp,views,flow/views.tcl $(LAYOUT_COMMON) $(SDC_MODES_READ)))
$(eval $(call stamp,views_sdc,$(VIEW_SDC_FUNC)))

views: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS)

# Abstract, netlist and the constraints of every mode, in one session
$(VIEW_LEF): $(STAMPS)/final_db.sha $(STAMPS)/views.sha
	mkdir -p $(@D)
	$(call run_stage,views,$(FINAL),$@,$(SDC_MODES))

$(VIEW_NETLIST) $(VIEW_SDCS): $(VIEW_LEF)

# Parasitics and timing model, one session a corner, from the functional constraints written above
$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/final_db.sha $(STAMPS)/views.sha $(STAMPS)/views_sdc.sha
	CORNER=$* $(call run_stage,views,$(FINAL),$@,$(VIEW_SDC_FUNC))

$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP)_%.lib ;
