# Revision 1.1 testbench: the patches of eco/ applied to copies of rtl/, tb/ and design.json, and
# the bench built and run on them as tb/bench.mk does (Verilator command line, kit models, runs and
# pass criterion). eco-bench runs every bench run on the 1.1 RTL. eco-bench-bad runs the 1.1
# testbench on bad RTL, the 1.0 RTL and the 1.1 RTL with one fault in the new logic each, and
# requires each of the new checks to fail with its own message.

# The good bench reads the copies that the revision 1.1 sign-off reads (eco/eco.mk makes them)
ECO_BENCH_DIR ?= $(BUILD)/eco_bench
ECO_BENCH_INPUTS := eco/apply.py design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

# The bench of tb/bench.mk, built and run on an applied copy: the RTL list comes from the copy's
# design.json when the recipe runs
eco_bench_make = $(MAKE) $(1) BENCH_DIR=$(2) BENCH_FILES="$(addprefix $(3)/,$(BENCH_FILES))" \
    BENCH_RTL="$$(python3 -c "import json; print(' '.join(json.load(open('$(3)/design.json'))['files']))")"

.PHONY: eco-bench eco-bench-bad

# Every run on the 1.1 RTL, as make bench runs them on 1.0's
eco-bench: $(ECO_DESIGN)
	$(call eco_bench_make,bench,$(ECO_BENCH_DIR)/good,$(ECO_SRC))

# Bad inputs: the patches applied to the copies of revision 1.0, then RUN:LINE pairs separated by
# '|', each run to end in BENCH FAIL with a BENCH ERROR line that matches LINE (an extended regular
# expression). Each run's plusargs are those of its entry in BENCH_RUNS.
# The 1.0 RTL has the old ID and no LINK_DOWNS: the spi run fails only on its ID checks, since LINK_DOWNS
# reads 0 wherever that run reads it, and reset_lanes on the count of the rx soft resets.
ECO_BAD_CASES := revision_1_0 link_downs_no_saturation link_downs_clear_ignored link_downs_clear_wins \
    link_downs_core_reset_kept link_downs_reset_value

ECO_BAD_PATCHES_revision_1_0 := eco/tb.patch
ECO_BAD_EXPECT_revision_1_0 := spi:register 00000000 reads 53520100, expected 53520101\
    |reset_lanes:LINK_DOWNS reads 0 after an rx soft reset, expected 1 to 1

ECO_BAD_EXPECT_link_downs_no_saturation := reset_lanes:LINK_DOWNS reads 4 at saturation, expected 255 to 255
ECO_BAD_EXPECT_link_downs_clear_ignored := reset_lanes:LINK_DOWNS reads [1-9][0-9]* after a write, expected 0 to 0
ECO_BAD_EXPECT_link_downs_clear_wins := reset_lanes:LINK_DOWNS write in the core cycle of a counted link loss reads 0, expected 1
ECO_BAD_EXPECT_link_downs_core_reset_kept := reset_min:LINK_DOWNS reads [1-9][0-9]* after a core soft reset, expected 0 to 0
ECO_BAD_EXPECT_link_downs_reset_value := spi:LINK_DOWNS reads [1-9][0-9]* after RESET_N, expected 0 to 0

eco_bad_patches = $(or $(ECO_BAD_PATCHES_$(1)),eco/rtl.patch tests/cases/$(1).patch eco/tb.patch)

define eco_bad_case
$(ECO_BENCH_DIR)/bad/$(1)/src/design.json: $(call eco_bad_patches,$(1)) $(ECO_BENCH_INPUTS)
	python3 eco/apply.py $(ECO_BENCH_DIR)/bad/$(1)/src $(call eco_bad_patches,$(1))

# The binary is built by tb/bench.mk's own rule, which knows it by its path
.PHONY: eco-bench-bad-$(1)
eco-bench-bad-$(1): $(ECO_BENCH_DIR)/bad/$(1)/src/design.json
	$$(call eco_bench_make,bench-build,$(ECO_BENCH_DIR)/bad/$(1),$(ECO_BENCH_DIR)/bad/$(1)/src)
	@rm -f $(ECO_BENCH_DIR)/bad/$(1)/missed
	@echo '$(ECO_BAD_EXPECT_$(1))' | tr '|' '\n' | sed 's/^ *//; s/ *$$$$//' | while IFS=: read -r run line; do \
	    log=$(ECO_BENCH_DIR)/bad/$(1)/$$$$run.log; \
	    args=$$$$(for entry in $(BENCH_RUNS); do case $$$$entry in test=$$$$run|test=$$$$run$(eco_comma)*) echo $$$$entry;; esac; done \
	        | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	    $(ECO_BENCH_DIR)/bad/$(1)/obj/V$(BENCH_TOP) $$$$args +period_ns=$(BENCH_PERIOD_NS) > $$$$log 2>&1; \
	    found=$$$$(grep -m1 -E "BENCH ERROR $$$$run: $$$$line" $$$$log); \
	    if [ "$$$$(grep -v '^- ' $$$$log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "eco-bench-bad $(1) $$$$run: the bad input passed"; echo $$$$run >> $(ECO_BENCH_DIR)/bad/$(1)/missed; \
	    elif [ -z "$$$$found" ]; then \
	        echo "eco-bench-bad $(1) $$$$run: failed without '$$$$line'"; grep -m3 'BENCH ERROR' $$$$log; \
	        echo $$$$run >> $(ECO_BENCH_DIR)/bad/$(1)/missed; \
	    else \
	        echo "eco-bench-bad $(1) $$$$run: failed as expected: $$$$found"; \
	    fi; \
	done
	@test ! -f $(ECO_BENCH_DIR)/bad/$(1)/missed
endef

eco_comma := ,
$(foreach case,$(ECO_BAD_CASES),$(eval $(call eco_bad_case,$(case))))

eco-bench-bad: $(addprefix eco-bench-bad-,$(ECO_BAD_CASES))
