# Top-level testbench: every run in Verilator (bench) and in the team simulator (bench-sim)

BENCH_DIR ?= build/bench
BENCH_TOP := bindura_tb
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 10
# The sign-off configuration lists the same files but the SPI read data check, which is bound inside
# the design and so runs only here
BENCH_FILES := tb/bindura_ref_pkg.sv tb/link_partner.sv tb/host_input.sv tb/host_output.sv tb/spi_master.sv \
    tb/spi_crossing_checks.sv tb/bindura_tb.sv
BENCH_RTL ?= $(RTL)

# One entry per run, as the sign-off configuration lists them
BENCH_RUNS := test=workload test=retry test=not_accepted test=routing test=transactions test=deadlock \
    test=spi test=reset_core test=reset_lanes test=reset_min,seed=3 test=murphi \
    test=inbound_rate

# Kit models for the pads, the clock gate, multiplexer and delay cells, and the SRAMs.
# FUNCTIONAL selects the SRAMs' plain behavioural core without timing checks.
BENCH_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SRAMS := 1024x32 512x32 256x48 256x16
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach size,$(BENCH_SRAMS),$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL -O2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --build-jobs $(BENCH_THREADS)

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build bench-sim

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || (grep -E '%Error' $(BENCH_DIR)/build.log | head -20; exit 1)

# A run passes when its last line, apart from the simulator's own closing report (lines that
# begin with a dash), is BENCH PASS. Failing runs are listed and make fails.
bench: $(BENCH_BINARY)
	@rm -f $(BENCH_DIR)/failed
	@for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	    start=$$(date +%s%N); \
	    $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	        printf '%-28s pass  %6d ms\n' $$run $$milliseconds; \
	    else \
	        printf '%-28s FAIL  %6d ms  %s\n' $$run $$milliseconds \
	            "$$(grep -m1 -E 'BENCH (ERROR|FAIL)|%Error|Assertion' $(BENCH_DIR)/$$run.log)"; \
	        echo $$run >> $(BENCH_DIR)/failed; \
	    fi; \
	    grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	done
	@test ! -f $(BENCH_DIR)/failed

# The same runs in the team simulator, four-state. Its command line comes from the tools make
# include as sim_bench (file list, top, seed, plusargs).
$(BENCH_DIR)/bench.f: $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' +define+FUNCTIONAL -timescale 1ns/1ps $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

bench-sim: $(BENCH_DIR)/bench.f
	@test -n "$(call sim_bench,f,t,1,)" || (echo "bench-sim: sim_bench is not defined"; exit 1)
	@rm -f $(BENCH_DIR)/failed-sim
	@for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	    $(call sim_bench,$(BENCH_DIR)/bench.f,$(BENCH_TOP),$(BENCH_SEED),$$args +period_ns=$(BENCH_PERIOD_NS)) \
	        > $(BENCH_DIR)/sim-$$run.log 2>&1; \
	    if [ "$$(grep -v '^- ' $(BENCH_DIR)/sim-$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	        printf '%-28s pass\n' $$run; \
	    else \
	        printf '%-28s FAIL\n' $$run; \
	        echo $$run >> $(BENCH_DIR)/failed-sim; \
	    fi; \
	done
	@test ! -f $(BENCH_DIR)/failed-sim

# The bench's checks of the two SPI crossings, each on a run that must make it fire: a read that
# starts while RESET_N is low, and SPI_SCLK too fast for the core to update the read data
.PHONY: bench-bad spi-reset-bad spi-read-bad

bench-bad: spi-reset-bad spi-read-bad

spi-reset-bad: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=spi +spi_read_across_reset +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/spi-reset-bad.log 2>&1; status=$$?; \
	$(call expected_failure,spi-reset-bad,$(BENCH_DIR)/spi-reset-bad.log,Assertion failed.*SPI request raised [0-9]+ SPI_SCLK edges after RESET_N rose)

spi-read-bad: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=spi +spi_fast_read +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/spi-read-bad.log 2>&1; status=$$?; \
	$(call expected_failure,spi-read-bad,$(BENCH_DIR)/spi-read-bad.log,Assertion failed.*SPI read data changed inside the read phase)
