# The project's own sign-off checks, beside the sign-off command, and each check on an input that must fail it

OWN ?= $(BUILD)/own
OWN_THREADS ?= 4
OPENROAD_RUN = openroad -no_init -no_splash -threads $(OWN_THREADS) -exit

# The routed layout, after the clock tree and hold repair
TREE_DB ?= $(FLOW)/10_eco.odb
TREE_DEF = $(basename $(TREE_DB)).def

# Inputs of the checks, by default this flow's files
# The checks of another layout name its files here, and its own OWN and VIEWS. Those must be files
# that no rule of this flow makes, so that no stage of this flow can rebuild or overwrite them.
CHECK_RTL ?= $(RTL)
CHECK_DESIGN ?= design.json
CHECK_STITCH ?= $(SCAN_STITCH)
CHECK_STITCH_DEF ?= $(basename $(SCAN_STITCH)).def
CHECK_STITCH_LOG ?= $(basename $(SCAN_STITCH)).log
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_TREE ?= $(TREE_DB)
CHECK_TREE_DEF ?= $(TREE_DEF)
CHECK_FINAL ?= $(FINAL)
CHECK_FINAL_DEF ?= $(FINAL_DEF)
SCAN_RUN ?= placed

# Kit models for the start-up simulation, as the testbench takes them
OWN_KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# The scan simulation takes the standard cells from Liberty, the clock gates from scripts/scan_cells.v,
# and pads and SRAMs from the kit
SCAN_MODELS = $(OWN)/scan/cells.v scripts/scan_cells.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
SCAN_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -O1 --build-jobs $(OWN_THREADS) \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ASSIGNIN

.PHONY: own-checks own-checks-bad xcheck scan-shift hold-area clock-insertion clock-slew clock-report check-notch \
    xcheck-bad scan-shift-bad-drop scan-shift-bad-swap hold-area-bad clock-insertion-bad clock-insertion-bad-parasitics \
    clock-slew-bad check-notch-bad scan-enable-timing scan-enable-timing-bad \
    pad-list pad-list-update pad-list-bad

own-checks: xcheck scan-shift hold-area clock-insertion clock-slew check-floorplan check-notch pad-list

# A bad input passes only when its check fails with the expected line: $(call expected_failure,check,log,pattern),
# with the check's exit status in the shell variable status
define expected_failure
if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; exit 1; fi; \
line=$$(grep -m1 -E '$(3)' $(2)); \
if [ -z "$$line" ]; then echo "$(1): failed without '$(3)'"; tail -5 $(2); exit 1; fi; \
echo "$(1): failed as expected: $$line"
endef

# Start-up in four states: no control output unknown after RESET_N
$(OWN)/xcheck/files.f: $(CHECK_DESIGN) scripts/own_checks.mk
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL '--timescale 1ns/1ps' $(OWN_KIT_MODELS) $(CHECK_RTL) \
	    tests/cases/xcheck_tb.sv tests/cases/xcheck_no_reset_tb.sv > $@

xcheck: $(OWN)/xcheck/files.f $(CHECK_RTL) tests/cases/xcheck_tb.sv
	$(call sim_bench,$<,xcheck_tb,1,) > $(OWN)/xcheck/xcheck_tb.log 2>&1; status=$$?; \
	grep -E 'XCHECK|ERROR' $(OWN)/xcheck/xcheck_tb.log | head -20; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(OWN)/xcheck/xcheck_tb.log

xcheck-bad: $(OWN)/xcheck/files.f $(CHECK_RTL) tests/cases/xcheck_tb.sv tests/cases/xcheck_no_reset_tb.sv
	$(call sim_bench,$<,xcheck_no_reset_tb,1,) > $(OWN)/xcheck/xcheck_no_reset_tb.log 2>&1; status=$$?; \
	$(call expected_failure,xcheck,$(OWN)/xcheck/xcheck_no_reset_tb.log,XCHECK FAIL)

# Scan shift through every chain of the placed netlist, against the chains of the stitched layout
$(OWN)/scan/cells.v: $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@" > $(@D)/cells.log 2>&1 \
	    || (tail -5 $(@D)/cells.log; exit 1)

$(OWN)/scan/scan_shift_tb.sv: $(CHECK_STITCH) scripts/scan_chains.tcl flow/scan_trace.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	STAGE_IN=$(CHECK_STITCH_DEF) STITCH_LOG=$(CHECK_STITCH_LOG) SCAN_TB=$@ \
	    $(OPENROAD_RUN) scripts/scan_chains.tcl > $(@D)/chains.log 2>&1 || (grep -E 'SCAN|Error' $(@D)/chains.log; exit 1)
	grep -E '^chain' $(@D)/chains.log

# $(call scan_shift,name,netlist): build the testbench on a netlist and run it; the log tells the result
define scan_shift
	rm -rf $(OWN)/scan/$(1) && mkdir -p $(OWN)/scan/$(1)
	verilator $(SCAN_VERILATOR_FLAGS) --top-module scan_shift_tb -Mdir $(OWN)/scan/$(1)/obj \
	    $(SCAN_MODELS) $(2) $(OWN)/scan/scan_shift_tb.sv > $(OWN)/scan/$(1)/build.log 2>&1 \
	    || (grep -E '%Error' $(OWN)/scan/$(1)/build.log | head -20; exit 1)
	$(OWN)/scan/$(1)/obj/Vscan_shift_tb > $(OWN)/scan/$(1)/shift.log 2>&1 || (tail -5 $(OWN)/scan/$(1)/shift.log; exit 1)
	grep -E '^SCAN' $(OWN)/scan/$(1)/shift.log | head -8
endef

scan-shift: $(OWN)/scan/scan_shift_tb.sv $(OWN)/scan/cells.v $(CHECK_NETLIST) scripts/scan_cells.v
	$(call scan_shift,$(SCAN_RUN),$(CHECK_NETLIST))
	grep -q '^SCAN PASS' $(OWN)/scan/$(SCAN_RUN)/shift.log

scan-shift-bad-drop scan-shift-bad-swap scan-shift-bad-gate: scan-shift-bad-%: $(OWN)/scan/scan_shift_tb.sv $(OWN)/scan/cells.v \
    $(CHECK_NETLIST) scripts/scan_cells.v tests/cases/scan_chain_edit.tcl
	@mkdir -p $(OWN)/scan
	tclsh tests/cases/scan_chain_edit.tcl $* $(CHECK_NETLIST) $(OWN)/scan/$*.v
	$(call scan_shift,$*,$(OWN)/scan/$*.v)
	if grep -q '^SCAN PASS' $(OWN)/scan/$*/shift.log; then status=0; else status=1; fi; \
	$(call expected_failure,scan-shift $*,$(OWN)/scan/$*/shift.log,$(if $(filter drop,$*),bits at HO_DATA,$(if $(filter gate,$*),SCAN MISMATCH,element [0-9]+ .* holds)))

# Hold buffers against the standard cell area
hold-area: $(CHECK_TREE) scripts/hold_buffer_area.tcl
	@mkdir -p $(OWN)/hold
	STAGE_IN=$(CHECK_TREE_DEF) $(OPENROAD_RUN) scripts/hold_buffer_area.tcl > $(OWN)/hold/hold_area.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Standard|Delay|  sg13g2|Cells)' $(OWN)/hold/hold_area.log; exit $$status

# Hold buffers planted in the placed design
hold-area-bad: $(DPLACE) scripts/hold_buffer_area.tcl tests/cases/hold_buffers_bad.tcl
	@mkdir -p $(OWN)/hold
	STAGE_IN=$(PLACED_DEF) STAGE_EDIT=tests/cases/hold_buffers_bad.tcl \
	    $(OPENROAD_RUN) scripts/hold_buffer_area.tcl > $(OWN)/hold/hold_area_bad.log 2>&1; status=$$?; \
	$(call expected_failure,hold-area,$(OWN)/hold/hold_area_bad.log,^FAIL hold buffer area)

# Insertion delay and skew per clock, with each SRAM named, at each corner on the final layout
# The hand-off SPEF of each corner was extracted from the final database, so the check reads that layout.
CORNER_SPEF = $(VIEWS)/$(TOP)_$(1).spef
CLOCK_CORNERS = slow typ fast

clock-insertion: $(CHECK_FINAL) $(VIEW_SPEFS) scripts/clock_insertion.tcl scripts/clock_arrivals.tcl $(SDC_READ)
	@mkdir -p $(OWN)/clock
	@rm -f $(OWN)/clock/insertion*.txt
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    STAGE_IN=$(CHECK_FINAL_DEF) STAGE_SDC=$(SDC_FUNC) SPEF=$(call CORNER_SPEF,$$corner) CORNER=$$corner \
	        REPORT=$(OWN)/clock/insertion_$$corner.txt $(OPENROAD_RUN) scripts/clock_insertion.tcl \
	        > $(OWN)/clock/insertion_$$corner.log 2>&1 || failed=1; \
	    if [ -s $(OWN)/clock/insertion_$$corner.txt ]; then cat $(OWN)/clock/insertion_$$corner.txt; \
	    else echo "FAIL clock insertion $$corner: no report"; tail -5 $(OWN)/clock/insertion_$$corner.log; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The placed design has no tree yet, so its clocks must fail both core_clk targets
clock-insertion-bad: $(DPLACE) scripts/clock_insertion.tcl scripts/clock_arrivals.tcl $(SDC_READ)
	@mkdir -p $(OWN)/clock
	STAGE_IN=$(PLACED_DEF) STAGE_SDC=$(SDC_FUNC) REPORT=$(OWN)/clock/insertion_placed.txt \
	    $(OPENROAD_RUN) scripts/clock_insertion.tcl > $(OWN)/clock/insertion_placed.log 2>&1; status=$$?; \
	$(call expected_failure,clock-insertion insertion,$(OWN)/clock/insertion_placed.log,^FAIL core_clk insertion); \
	$(call expected_failure,clock-insertion skew,$(OWN)/clock/insertion_placed.log,^FAIL core_clk skew)

# The final layout on parasitics that the check must refuse: none, a missing file, and the slow corner's
# wires at nominal capacitance
clock-insertion-bad-parasitics: $(CHECK_FINAL) $(VIEW_SPEFS) scripts/clock_insertion.tcl scripts/clock_arrivals.tcl $(SDC_READ)
	@mkdir -p $(OWN)/clock
	sed '1,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1 PF/' $(call CORNER_SPEF,slow) > $(OWN)/clock/nominal_slow.spef
	STAGE_IN=$(CHECK_FINAL_DEF) STAGE_SDC=$(SDC_FUNC) SPEF= CORNER=slow REPORT=$(OWN)/clock/insertion_unextracted.txt \
	    $(OPENROAD_RUN) scripts/clock_insertion.tcl > $(OWN)/clock/insertion_unextracted.log 2>&1; status=$$?; \
	$(call expected_failure,clock-insertion without SPEF,$(OWN)/clock/insertion_unextracted.log,^FAIL clock insertion: the layout is routed)
	STAGE_IN=$(CHECK_FINAL_DEF) STAGE_SDC=$(SDC_FUNC) SPEF=$(OWN)/clock/missing.spef CORNER=slow \
	    REPORT=$(OWN)/clock/insertion_missing.txt $(OPENROAD_RUN) scripts/clock_insertion.tcl \
	    > $(OWN)/clock/insertion_missing.log 2>&1; status=$$?; \
	$(call expected_failure,clock-insertion missing SPEF,$(OWN)/clock/insertion_missing.log,^FAIL clock insertion: no parasitics at)
	STAGE_IN=$(CHECK_FINAL_DEF) STAGE_SDC=$(SDC_FUNC) SPEF=$(OWN)/clock/nominal_slow.spef CORNER=slow \
	    REPORT=$(OWN)/clock/insertion_nominal.txt $(OPENROAD_RUN) scripts/clock_insertion.tcl \
	    > $(OWN)/clock/insertion_nominal.log 2>&1; status=$$?; \
	$(call expected_failure,clock-insertion nominal SPEF,$(OWN)/clock/insertion_nominal.log,^FAIL clock insertion: .* counts capacitance in 1 PF)
	@rm -f $(OWN)/clock/nominal_slow.spef

# The pad tables of the integration notes against the pad order of the settings and the final DEF
PAD_LIST = python3 scripts/pad_list.py --def $(CHECK_FINAL_DEF)

pad-list: $(CHECK_FINAL) scripts/pad_list.py $(LAYOUT_COMMON) doc/integration.rst
	@mkdir -p $(OWN)/pads
	$(PAD_LIST) --check doc/integration.rst > $(OWN)/pads/pad_list.log 2>&1; status=$$?; \
	cat $(OWN)/pads/pad_list.log; exit $$status

pad-list-update: $(CHECK_FINAL) scripts/pad_list.py $(LAYOUT_COMMON)
	$(PAD_LIST) --write doc/integration.rst

# Notes whose tables no longer match the layout
pad-list-bad: $(CHECK_FINAL) scripts/pad_list.py $(LAYOUT_COMMON) doc/integration.rst tests/cases/pad_list_bad.sed
	@mkdir -p $(OWN)/pads
	sed -f tests/cases/pad_list_bad.sed doc/integration.rst > $(OWN)/pads/integration_bad.rst
	$(PAD_LIST) --check $(OWN)/pads/integration_bad.rst > $(OWN)/pads/pad_list_bad.log 2>&1; status=$$?; \
	$(call expected_failure,pad-list,$(OWN)/pads/pad_list_bad.log,^FAIL pad list: the tables)


# Transitions at every clock tree pin of the final layout, in every mode at every corner, on the
# hand-off parasitics of each corner (extracted from the final database; fill adds no wires)
CLOCK_MODES = func shift capture

# The constraint file of a mode, from the release's mode files (a shell word)
mode_sdc = $$(for file in $(SDC_MODES); do case $$file in *_$(1).sdc) echo $$file;; esac; done)

# $(call clock_slew,mode,corner,name,extra settings): one run, with its report and log under $(OWN)/clock
define clock_slew
STAGE_IN=$(CHECK_FINAL_DEF) STAGE_SDC=$(call mode_sdc,$(1)) SPEF=$(call CORNER_SPEF,$(2)) CORNER=$(2) REPORT=$(OWN)/clock/$(3).txt $(4) \
    $(OPENROAD_RUN) scripts/clock_slew.tcl > $(OWN)/clock/$(3).log 2>&1
endef

clock-slew: $(CHECK_FINAL) $(VIEW_SPEFS) scripts/clock_slew.tcl $(SDC_MODES_READ)
	@mkdir -p $(OWN)/clock
	@rm -f $(OWN)/clock/slew_*.txt
	@failed=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    $(call clock_slew,$$mode,$$corner,slew_$${mode}_$$corner,) || failed=1; \
	    if [ -s $(OWN)/clock/slew_$${mode}_$$corner.txt ]; then grep -E '^(PASS|FAIL|    )' $(OWN)/clock/slew_$${mode}_$$corner.txt; \
	    else echo "FAIL clock slew $$mode $$corner: no report"; tail -5 $(OWN)/clock/slew_$${mode}_$$corner.log; failed=1; fi; \
	done; done; \
	test $$failed -eq 0

# A limit far below the real transitions must fail the tree of core_clk
clock-slew-bad: $(CHECK_FINAL) $(VIEW_SPEFS) scripts/clock_slew.tcl $(SDC_MODES_READ)
	@mkdir -p $(OWN)/clock
	$(call clock_slew,func,slow,slew_bad,SLEW_LIMIT=0.05); status=$$?; \
	$(call expected_failure,clock-slew,$(OWN)/clock/slew_bad.txt,^FAIL clock slew core_clk func slow)

# Insertion, skew and SRAM arrivals of every clock, every mode and corner, into the committed report
# The report names the commit of the sources that made the layout, so these must be committed
CLOCK_REPORT ?= doc/clock_report.txt
CLOCK_REPORT_TITLE ?= the final layout
CLOCK_REPORT_TARGET ?= clock-report
CLOCK_REPORT_LAYOUT ?= final.def
CLOCK_REPORT_SOURCES ?= flow constraints
clock-report: $(CHECK_FINAL) $(VIEW_SPEFS) scripts/clock_report.tcl scripts/corner_layout.tcl scripts/clock_arrivals.tcl $(SDC_MODES_READ)
	@mkdir -p $(OWN)/clock
	@git diff --quiet HEAD -- $(CLOCK_REPORT_SOURCES) || { echo "clock-report: $(subst $(space), or ,$(strip $(CLOCK_REPORT_SOURCES))) differ from the commit"; exit 1; }
	{ echo "Clock insertion and skew of $(CLOCK_REPORT_TITLE), written by scripts/clock_report.tcl (make $(CLOCK_REPORT_TARGET))"; \
	  echo "Layout: $(CLOCK_REPORT_LAYOUT), sha256 $$(sha256sum $(CHECK_FINAL_DEF) | cut -c1-16), from the flow at commit $$(git log -1 --format=%h -- $(CLOCK_REPORT_SOURCES))"; \
	  echo "Parasitics: the hand-off SPEF of each corner, extracted from the final database"; \
	  echo "Times in ns from the clock's pad edge, late arrivals with the constraints' derates"; \
	  echo ""; } > $(OWN)/clock/report.txt
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    STAGE_IN=$(CHECK_FINAL_DEF) STAGE_SDC=$(call mode_sdc,$$mode) SPEF=$(call CORNER_SPEF,$$corner) CORNER=$$corner \
	        REPORT=$(OWN)/clock/report_$${mode}_$$corner.txt $(OPENROAD_RUN) scripts/clock_report.tcl \
	        > $(OWN)/clock/report_$${mode}_$$corner.log 2>&1 || { tail -5 $(OWN)/clock/report_$${mode}_$$corner.log; exit 1; }; \
	    cat $(OWN)/clock/report_$${mode}_$$corner.txt >> $(OWN)/clock/report.txt; \
	done; done
	mv $(OWN)/clock/report.txt $(CLOCK_REPORT)
	cat $(CLOCK_REPORT)


# Setup and hold from the HI_FRAME pad to every scan flop's and clock gate's scan enable, at slow and fast,
# under the capture constraints that time it (from release 1.3)
SCAN_ENABLE_SDC ?= constraints/bindura_1v3_capture.sdc

# $(call scan_enable_timing,sdc,corner,name): one run, with its report and log under $(OWN)/scan_enable
define scan_enable_timing
STAGE_IN=$(CHECK_FINAL_DEF) STAGE_SDC=$(1) SPEF=$(call CORNER_SPEF,$(2)) CORNER=$(2) REPORT=$(OWN)/scan_enable/$(3).txt \
    $(OPENROAD_RUN) scripts/scan_enable_timing.tcl > $(OWN)/scan_enable/$(3).log 2>&1
endef

scan-enable-timing: $(CHECK_FINAL) $(VIEW_SPEFS) scripts/scan_enable_timing.tcl scripts/corner_layout.tcl $(SCAN_ENABLE_SDC) \
    $(SDC_MODES_READ)
	@mkdir -p $(OWN)/scan_enable
	@rm -f $(OWN)/scan_enable/capture_*.txt
	@failed=0; \
	for corner in slow fast; do \
	    $(call scan_enable_timing,$(SCAN_ENABLE_SDC),$$corner,capture_$$corner) || failed=1; \
	    if [ -s $(OWN)/scan_enable/capture_$$corner.txt ]; then grep -E '^(PASS|FAIL|scan enable)' $(OWN)/scan_enable/capture_$$corner.txt; \
	    else echo "FAIL scan enable $$corner: no report"; tail -5 $(OWN)/scan_enable/capture_$$corner.log; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The capture constraints of releases 1.0 to 1.2 hold HI_FRAME low, so no scan enable pin is timed
scan-enable-timing-bad: $(CHECK_FINAL) $(VIEW_SPEFS) scripts/scan_enable_timing.tcl scripts/corner_layout.tcl $(SDC_MODES_READ)
	@mkdir -p $(OWN)/scan_enable
	$(call scan_enable_timing,constraints/bindura_capture.sdc,slow,held_slow); status=$$?; \
	$(call expected_failure,scan-enable-timing setup,$(OWN)/scan_enable/held_slow.txt,^FAIL scan enable setup capture slow: [0-9]+ of [0-9]+ pins have no setup check); \
	$(call expected_failure,scan-enable-timing hold,$(OWN)/scan_enable/held_slow.txt,^FAIL scan enable hold capture slow: [0-9]+ of [0-9]+ pins have no hold check)


# The monitor's notch on the finished layout: no cell, no signal wire, supplies only on the grid's layers
check-notch: $(CHECK_FINAL) scripts/check_notch.tcl
	@mkdir -p $(OWN)/notch
	STAGE_IN=$(CHECK_FINAL_DEF) $(OPENROAD_RUN) scripts/check_notch.tcl > $(OWN)/notch/notch.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|notch|strap|check_notch)' $(OWN)/notch/notch.log || tail -20 $(OWN)/notch/notch.log; exit $$status

# A cell, a signal wire and a Metal4 strap planted in the notch, and its Metal3 blockage taken away
check-notch-bad: $(FINAL) scripts/check_notch.tcl tests/cases/notch_bad.tcl
	@mkdir -p $(OWN)/notch
	STAGE_IN=$(FINAL_DEF) STAGE_EDIT=tests/cases/notch_bad.tcl \
	    $(OPENROAD_RUN) scripts/check_notch.tcl > $(OWN)/notch/notch_bad.log 2>&1; status=$$?; \
	$(call expected_failure,check-notch keep-outs,$(OWN)/notch/notch_bad.log,^FAIL notch_keepouts); \
	$(call expected_failure,check-notch cells,$(OWN)/notch/notch_bad.log,^FAIL notch_cells); \
	$(call expected_failure,check-notch wires,$(OWN)/notch/notch_bad.log,^FAIL notch_wires); \
	$(call expected_failure,check-notch supplies,$(OWN)/notch/notch_bad.log,^FAIL notch_supplies)


own-checks-bad: bench-bad xcheck-bad scan-shift-bad-drop scan-shift-bad-swap hold-area-bad clock-insertion-bad \
    clock-insertion-bad-parasitics clock-slew-bad check-floorplan-bad check-notch-bad pad-list-bad
	@echo "own-checks-bad: every check failed on its bad input"
