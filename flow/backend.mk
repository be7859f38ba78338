# Layout flow from the clock tree to the GDS, included by the top Makefile

CTS := $(FLOW)/7_cts.odb
GROUTE := $(FLOW)/8_groute.odb
ROUTE := $(FLOW)/9_route.odb
ECO := $(FLOW)/10_eco.odb
FINAL := $(FLOW)/final.odb
FINAL_DEF := $(FLOW)/final.def
FINAL_GDS := $(FLOW)/final.gds
GROUTE_PICTURE := $(FLOW)/groute.png

PYTHON_EXE ?= python3

.PHONY: cts groute route eco finish gds

$(eval $(call stamp,cts,flow/cts.tcl $(LAYOUT_COMMON) $(SDC_MODES_READ)))
$(eval $(call stamp,cts_db,$(CTS)))
$(eval $(call stamp,route,flow/route.tcl $(LAYOUT_COMMON) $(SDC_MODES_READ)))
$(eval $(call stamp,groute_db,$(GROUTE) $(basename $(GROUTE)).guide))
$(eval $(call stamp,route_db,$(ROUTE)))
$(eval $(call stamp,eco,flow/eco.tcl $(LAYOUT_COMMON) $(SDC_MODES_READ)))
$(eval $(call stamp,eco_db,$(ECO)))
$(eval $(call stamp,finish,flow/finish.tcl $(LAYOUT_COMMON)))
$(eval $(call stamp,final_db,$(FINAL)))
$(eval $(call stamp,gds,flow/gds.py flow/settings.tcl))

# Clock trees, then setup and hold repair on the placement
cts: $(CTS)
$(CTS): $(STAMPS)/dplace_db.sha $(STAMPS)/cts.sha
	$(call run_stage,cts,$(DPLACE),$@,$(SDC_MODES))
	grep '^cts:' $(basename $@).log
	cat $(basename $@).timing.txt

# Global routing, with repair and antennas; judge its overflow, paths and picture before the detailed route
groute: $(GROUTE) $(GROUTE_PICTURE)
$(GROUTE): $(STAMPS)/$(GROUTE_IN_STAMP).sha $(STAMPS)/route.sha
	ROUTE_STEP=global $(call run_stage,route,$(GROUTE_IN),$@,$(SDC_MODES))
	grep -E 'GRT-(9010|9011|0018)' $(basename $@).log | tail -3
	cat $(basename $@).timing.txt

$(basename $(GROUTE)).guide $(basename $(GROUTE)).def: $(GROUTE)

$(GROUTE_PICTURE): $(STAMPS)/groute_db.sha $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(basename $(GROUTE)).def STAGE_OUT=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
	test -s $@

# Detailed routing, antennas and repair on extracted wires
route: $(ROUTE)
$(ROUTE): $(STAMPS)/groute_db.sha $(STAMPS)/route.sha
	ROUTE_STEP=detailed $(call run_stage,route,$(GROUTE),$@,$(SDC_MODES))
	grep '^route:' $(basename $@).log
	cat $(basename $@).timing.txt

# ECO on the routed database: repair of what misses on extracted wires, in every mode
eco: $(ECO)
$(ECO): $(STAMPS)/route_db.sha $(STAMPS)/eco.sha
	$(call run_stage,eco,$(ROUTE),$@,$(SDC_MODES))
	grep '^eco:' $(basename $@).log
	cat $(basename $@).timing.txt

# Fill cells, the final database and the DEF that sign-off reads
finish: $(FINAL)
$(FINAL): $(STAMPS)/eco_db.sha $(STAMPS)/finish.sha
	$(call run_stage,finish,$(ECO),$@,)

$(FINAL_DEF): $(FINAL)

# GDS with the cells' layouts, seal ring and metal fill
gds: $(FINAL_GDS)
$(FINAL_GDS): $(STAMPS)/final_db.sha $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ > $(FLOW)/gds.log 2>&1 || (tail -20 $(FLOW)/gds.log; exit 1)
	grep '^gds:' $(FLOW)/gds.log

# Picture of the finished chip with its signal wires
$(ROUTED_PICTURE): $(STAMPS)/final_db.sha $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 STAGE_IN=$(FINAL_DEF) STAGE_OUT=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
	test -s $@

# Timing with the GDS step's metal fill in the extraction, against the same extraction without it.
# Sign-off's extraction leaves the fill out, so this is a measurement beside sign-off (see runs/007).
FILL_TIMING := $(BUILD)/fill_timing
FILL_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: fill-timing
fill-timing: $(FINAL_GDS) scripts/fill_shapes.py scripts/fill_extract.tcl scripts/fill_sta.tcl $(SDC_MODES_READ)
	@mkdir -p $(FILL_TIMING)
	$(PYTHON_EXE) scripts/fill_shapes.py $(FINAL_GDS) $(TOP) $(FILL_TIMING)/shapes.txt
	STAGE_IN=$(FINAL_DEF) SPEF=$(FILL_TIMING)/without $(FILL_OPENROAD) scripts/fill_extract.tcl \
	    > $(FILL_TIMING)/without_extract.log 2>&1 || (tail -20 $(FILL_TIMING)/without_extract.log; exit 1)
	FILL_SHAPES=$(FILL_TIMING)/shapes.txt STAGE_IN=$(FINAL_DEF) SPEF=$(FILL_TIMING)/with $(FILL_OPENROAD) \
	    scripts/fill_extract.tcl > $(FILL_TIMING)/with_extract.log 2>&1 || (tail -20 $(FILL_TIMING)/with_extract.log; exit 1)
	grep -h '^fill timing:' $(FILL_TIMING)/*_extract.log
	for sdc in $(SDC_MODES); do mode=$$(basename $$sdc .sdc | sed 's/.*_//'); \
	    for corner in slow fast; do for fill in without with; do \
	        CORNER=$$corner STAGE_IN=$(FINAL_DEF) STAGE_SDC=$$sdc SPEF=$(FILL_TIMING)/$${fill}_$$corner.spef \
	        REPORT=$(FILL_TIMING)/$${fill}_$${mode}_$$corner $(FILL_OPENROAD) scripts/fill_sta.tcl \
	            > $(FILL_TIMING)/$${fill}_$${mode}_$$corner.log 2>&1 || (tail -20 $(FILL_TIMING)/$${fill}_$${mode}_$$corner.log; exit 1); \
	    done; done; done
	@printf '%-8s %-5s %14s %14s %14s %14s\n' mode corner "setup without" "setup with" "hold without" "hold with" \
	    | tee $(FILL_TIMING)/summary.txt
	@for sdc in $(SDC_MODES); do mode=$$(basename $$sdc .sdc | sed 's/.*_//'); for corner in slow fast; do \
	    read -r _ _ setup0 _ _ _ _ hold0 _ _ < $(FILL_TIMING)/without_$${mode}_$$corner.txt; \
	    read -r _ _ setup1 _ _ _ _ hold1 _ _ < $(FILL_TIMING)/with_$${mode}_$$corner.txt; \
	    printf '%-8s %-5s %14s %14s %14s %14s\n' $$mode $$corner $$setup0 $$setup1 $$hold0 $$hold1; \
	done; done | tee -a $(FILL_TIMING)/summary.txt
