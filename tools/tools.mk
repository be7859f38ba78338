# Team tools: synthesis, layout, simulation and equivalence, with their own options

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Synthesis: tools/synth.tcl OUT SDC TOP FILES..., which also writes the stages and hints for equivalence
define run_synth
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(TOP) $(RTL) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# The same on other RTL files: output folder, SDC file, files
define run_synth_files
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(TOP) $(3) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# An ECO's netlist change: tools/eco_synth.tcl OUT TOP FILES...
define run_eco_synth
	$(SYNTH) tools/eco_synth.tcl $(1) $(2) $(3) > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)
endef

# One layout stage: flow/STAGE.tcl reads STAGE_IN and writes STAGE_OUT (database and DEF)
define run_stage
	STAGE_IN=$(2) STAGE_OUT=$(3) STAGE_SDC="$(4)" $(PNR) -exit -no_splash -threads $(THREADS) flow/$(1).tcl \
	    > $(basename $(3)).log 2>&1 || (tail -30 $(basename $(3)).log; exit 1)
endef

# The testbench in the simulator, four-state: file list, top, seed, plusargs
sim_bench = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4)

# The flow's last netlist, without the cells that only the layout has
define write_netlist
	STAGE_IN=$(1) STAGE_OUT=$(2) $(PNR) -exit -no_splash -threads $(THREADS) flow/netlist.tcl > $(2).log 2>&1 \
	    || (tail -30 $(2).log; exit 1)
endef

# Equivalence of the flow's last netlist with the RTL
# It refuses links and inputs in its own folder, so it runs in the real build folder with the inputs below it.
# TEST_MODE is held low: the scan multiplexers then pass the functional outputs and the clock multiplexers
# the functional clocks; the scan enable follows as 0.
EQUIV_CLOCKS = CORE_CLK REFCLK RX_CLK HI_CLK SPI_SCLK
EQUIV_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(realpath tools/eqcheck_pads.lib) \
    $(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(1)/in/ref.v --findings $(1)/in/ref.found $(RTL) \
	    > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp $(2) $(1)/in/net.v
	cp -r $(3) $(1)/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	    -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCKS)))|' tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

space := $(subst ,, )
comma := ,

# Tree builder: the bound on skew that it otherwise trades for timing
export CTS_EXTRA_ARGS = -max_skew 0.4 -no_gate_clones

# Cell count of each unit, with every module kept (for the size figures, not for the layout)
define run_unit_sizes
	THREADS=$(THREADS) $(SYNTH) tools/unit_sizes.tcl $(1) $(SDC_FUNC) $(TOP) $(RTL) > $(1)/unit_sizes.log 2>&1 \
	    || (tail -20 $(1)/unit_sizes.log; exit 1)
endef

# A layout script outside the stages, with its log: script, log
run_layout_script = $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# The synthesis of a clock-gated release must infer exactly 1.0's gates (the SRAM read data registers)
define check_inferred_gates
	grep 'SEQ-011' $(1)/synth.log
	grep -q 'SEQ-011.*: 32 clock gates for 256 bits,' $(1)/synth.log \
	    || (echo "synthesis inferred other clock gates than 1.0's 32 on 256 bits"; exit 1)
endef

# One release's netlist against another's, register by register, with clock gates taken as the enables
# of the flops behind them: output folder, golden netlist, candidate netlist, and what passes: a proof,
# or for a bad input a difference found (exit 1) or a register without a partner in the golden (exit 2
# with unmatched registers), which the register-by-register proof cannot accept
define run_release_proof
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	    -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCKS)))|' tools/eqcheck_releases.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -E 'Verdict' eqcheck.log; \
	    echo "release proof $(notdir $(1)): exit $$status, expected $(4)"; \
	    if [ "$(4)" = proof ]; then test $$status -eq 0; \
	    else test $$status -eq 1 || { test $$status -eq 2 && grep -q 'unmatched-registers' eqcheck.log; }; fi
endef

# Clock gate inference trial: the crossing FIFO alone, and a register file of the same form alone
GATING_INFERENCE_FIFO := rtl/bindura_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/async_fifo.sv
.PHONY: gating-inference
gating-inference: tests/cases/gating_inference.sv tests/cases/gating_inference.sdc tests/cases/gating_inference_fifo.sdc \
    tools/gating_inference.tcl $(GATING_INFERENCE_FIFO)
	@mkdir -p $(BUILD)/gating_inference
	@$(SYNTH) tools/gating_inference.tcl $(BUILD)/gating_inference async_fifo tests/cases/gating_inference_fifo.sdc \
	    $(GATING_INFERENCE_FIFO) > $(BUILD)/gating_inference/async_fifo.log 2>&1 \
	    || { tail -5 $(BUILD)/gating_inference/async_fifo.log; exit 1; }
	@$(SYNTH) tools/gating_inference.tcl $(BUILD)/gating_inference enable_internal_reset tests/cases/gating_inference.sdc \
	    tests/cases/gating_inference.sv > $(BUILD)/gating_inference/enable_internal_reset.log 2>&1 \
	    || { tail -5 $(BUILD)/gating_inference/enable_internal_reset.log; exit 1; }
	@grep -h -o 'SEQ-011.*' $(BUILD)/gating_inference/async_fifo.log $(BUILD)/gating_inference/enable_internal_reset.log
