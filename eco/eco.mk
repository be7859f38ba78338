# Revision 1.1: the patched sources, their synthesis, and the ECO on the released routed database,
# included by the top Makefile after the layout flow

ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_PATCH_NETLIST := $(ECO_BUILD)/patch/link_downs_join.v
ECO_PATCH_TCL := $(ECO_BUILD)/patch/link_downs_join.tcl
ECO_CHANGE := $(ECO_FLOW)/11_change.odb
ECO_FINAL := $(ECO_FLOW)/final.odb
ECO_FINAL_DEF := $(ECO_FLOW)/final.def
ECO_FINAL_GDS := $(ECO_FLOW)/final.gds

# The copies name their files by path from the project's root, so the list is known before they exist
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

.PHONY: eco-sources eco-synth eco-change eco-final eco-gds

$(eval $(call stamp,eco_sources,$(RTL) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) eco/apply.py))
$(eval $(call stamp,eco_rtl,$(RTL) design.json eco/rtl.patch eco/apply.py))
$(eval $(call stamp,eco_patch,eco/link_downs_join.sv tools/eco_synth.tcl flow/eco_patch.py $(STAMPS)/eco_rtl.sha))
$(eval $(call stamp,eco_change,flow/eco_change.tcl flow/spare_cells.tcl flow/scan_trace.tcl $(LAYOUT_COMMON) $(SDC_MODES_READ)))
$(eval $(call stamp,eco_change_db,$(ECO_CHANGE)))
$(eval $(call stamp,eco_final_db,$(ECO_FINAL)))

eco-sources: $(ECO_DESIGN)
$(ECO_DESIGN): $(STAMPS)/eco_sources.sha
	python3 eco/apply.py $(ECO_SRC) $(ECO_PATCHES)

# The patched RTL, synthesized as the release was: the reference of the equivalence check. It and the
# netlist change follow the RTL patch alone, not the testbench's.
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco_rtl.sha tools/synth.tcl $(SDC_READ) | $(ECO_DESIGN)
	mkdir -p $(@D)
	$(call run_synth_files,$(@D),$(SDC_FUNC),$(ECO_RTL))

# The netlist change alone, and its cells as the ECO stage reads them
$(ECO_PATCH_TCL): $(STAMPS)/eco_patch.sha | $(ECO_DESIGN)
	mkdir -p $(@D)
	$(call run_eco_synth,$(ECO_PATCH_NETLIST),link_downs_join,eco/link_downs_join.sv $(ECO_SRC)/rtl/link_downs.sv)
	python3 flow/eco_patch.py $(ECO_PATCH_NETLIST) $@

# The change, spare cells and the rerouted nets, on the released final database
eco-change: $(ECO_CHANGE)
$(ECO_CHANGE): $(STAMPS)/final_db.sha $(STAMPS)/eco_change.sha $(ECO_PATCH_TCL)
	mkdir -p $(@D)
	PATCH_TCL=$(ECO_PATCH_TCL) $(call run_stage,eco_change,$(FINAL),$@,$(SDC_MODES))
	grep -E '^(eco|scan stitch):' $(basename $@).log
	cat $(basename $@).timing.txt

# Fill cells and the final database, then the GDS, as for the release
eco-final: $(ECO_FINAL)
$(ECO_FINAL): $(STAMPS)/eco_change_db.sha $(STAMPS)/finish.sha
	$(call run_stage,finish,$(ECO_CHANGE),$@,)

$(ECO_FINAL_DEF): $(ECO_FINAL)

eco-gds: $(ECO_FINAL_GDS)
$(ECO_FINAL_GDS): $(STAMPS)/eco_final_db.sha $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL_DEF) $@ > $(ECO_FLOW)/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/gds.log; exit 1)
	grep '^gds:' $(ECO_FLOW)/gds.log

# Picture of the 1.1 layout with the change and the spare clusters marked, and its small copy for the README
ECO_PICTURE := $(ECO_FLOW)/eco.png
$(ECO_PICTURE): $(STAMPS)/eco_final_db.sha flow/eco_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(ECO_FINAL_DEF) STAGE_OUT=$@ \
	    openroad -no_init -no_splash -exit flow/eco_picture.tcl > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
	test -s $@

.PHONY: eco-readme-picture
eco-readme-picture: $(ECO_PICTURE)
	mkdir -p doc/images
	convert $(ECO_PICTURE) -resize 560x560 -colors 64 doc/images/eco_1v1.png
