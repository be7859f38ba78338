# Proofs that surviving mutants change no output. Each proof NAME has formal/NAME.sby, and its
# mutant as tests/cases/mutant_NAME.patch against rtl/. The RTL is copied with the patch applied,
# and the patched module is renamed with _mutant to stand beside the original. Where the proof
# takes a group of modules, formal/NAME_pair.sv joins them, and a copy around the mutant is made.
# A proof in several tasks runs them one after the other, each in run_TASK, and passes only if
# every task passes.

# host_ingress_stall fails in its task miter, since its mutant changes when host ingress reads the
# crossing.
FORMAL = $(BUILD)/formal
PROOFS = fifo_ready link_rx_squashed txn_timeout router_match_slot host_ingress_stall
SBY ?= sby

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(addprefix proof-,$(PROOFS))

# $(call prepare_proof,name,patch,folder[,rtl folder[,sby name]])
define prepare_proof
rm -rf $(3); mkdir -p $(3)/design $(3)/patched; \
cp $(or $(4),rtl)/*.sv $(3)/design/; cp $(or $(4),rtl)/*.sv $(3)/patched/; \
cp formal/$(or $(5),$(1)).sby $(3)/$(1).sby; cp formal/kit_cells.v formal/kit_gate.v $(3)/; \
cp formal/$(1)_*.sv $(3)/ 2>/dev/null || true; \
patch -s -d $(3)/patched -p2 < $(2) || exit 1; \
file=$$(sed -n 's#^+++ b/rtl/\([a-z_0-9.]*\).*#\1#p' $(2)); \
module=$${file%.sv}; \
sed -e 's/^module \([a-z_0-9]*\)/module \1_mutant/' $(3)/patched/$$file > $(3)/mutant.sv; \
if [ -f $(3)/$(1)_pair.sv ]; then \
    sed -e 's/^module \([a-z_0-9]*\)/module \1_mutant/' -e "s/^\( *\)$$module /\1$${module}_mutant /" \
        $(3)/$(1)_pair.sv > $(3)/$(1)_pair_mutant.sv; \
fi
endef

proof-%: formal/%.sby tests/cases/mutant_%.patch $(RTL)
	@$(call prepare_proof,$*,tests/cases/mutant_$*.patch,$(FORMAL)/$*)
	@cd $(FORMAL)/$* && $(SBY) -f --sequential --prefix run $*.sby > sby.log 2>&1; status=$$?; \
	tail -1 sby.log; exit $$status

# Each miter on a mutant that does change an output, which its proof must find
mutant-proofs-bad: $(addprefix proof-bad-,$(PROOFS))

proof-bad-%: formal/%.sby tests/cases/mutant_%_bad.patch $(RTL)
	@$(call prepare_proof,$*,tests/cases/mutant_$*_bad.patch,$(FORMAL)/$*_bad)
	@cd $(FORMAL)/$*_bad && $(SBY) -f --sequential --prefix run $*.sby > sby.log 2>&1; status=$$?; \
	$(call expected_failure,proof-bad-$*,sby.log,DONE .FAIL)

# The same proofs on release 1.2's RTL, for the survivors of its draw that are the same mutants: the
# mutant patch of 1.0 applied to the 1.2 sources, and formal/r12_NAME.sby, which reads the 1.2 files
# with the kit's clock gate modelled (formal/kit_gate.v)
# (runs/ record 016, run 55): fifo_ready passes; txn_timeout and router_match_slot, with the scan enable
# held low, are undecided and stop at 30 minutes; router_match_slot's bad patch does not apply to 1.2's router.
R12_MUTANT_PROOFS = fifo_ready txn_timeout router_match_slot
R12_MUTANT_PROOFS_BAD = fifo_ready txn_timeout
.PHONY: r12-mutant-proofs r12-mutant-proofs-bad
r12-mutant-proofs: $(addprefix r12-proof-,$(R12_MUTANT_PROOFS))
r12-mutant-proofs-bad: $(addprefix r12-proof-bad-,$(R12_MUTANT_PROOFS_BAD))

r12-proof-%: formal/r12_%.sby tests/cases/mutant_%.patch r12-sources
	@$(call prepare_proof,$*,tests/cases/mutant_$*.patch,$(FORMAL)/r12_$*,$(R12_SRC)/rtl,r12_$*)
	@cd $(FORMAL)/r12_$* && $(SBY) -f --sequential --prefix run $*.sby > sby.log 2>&1; status=$$?; \
	tail -1 sby.log; exit $$status

r12-proof-bad-%: formal/r12_%.sby tests/cases/mutant_%_bad.patch r12-sources
	@$(call prepare_proof,$*,tests/cases/mutant_$*_bad.patch,$(FORMAL)/r12_$*_bad,$(R12_SRC)/rtl,r12_$*)
	@cd $(FORMAL)/r12_$*_bad && $(SBY) -f --sequential --prefix run $*.sby > sby.log 2>&1; status=$$?; \
	$(call expected_failure,r12-proof-bad-$*,sby.log,DONE .FAIL)
