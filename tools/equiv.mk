# ----------------------------------------------------------------------------
# equiv.mk    Equivalence of the netlist against the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR      ?= build/equiv
EQUIV_NETLIST  ?= $(FLOW_DIR)/final.v
EQUIV_RUN      ?= final
EQUIV_LIST     ?= rtl/files.f
EQUIV_RTL      ?= $(RTL_FILES)
EQUIV_SYNTH    ?= $(NETLIST)
EQUIV_THREADS   = 4
EQUIV_CELL_LIB  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export EQUIV_LIBS = $(EQUIV_CELL_LIB) $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lib)
export EQUIV_THREADS

# A NAND gate of the ring node turned into a NOR gate. The gate lies a few
# clocks from the ring output, so the difference shows in a short trace. A
# gate deep in a finger only shows after many symbols and ends as no answer.
EQUIV_DAMAGE    = --replace-cell sky130_fd_sc_hd__nand2_1=sky130_fd_sc_hd__nor2_1 --near u_ring_node.

.PHONY: equiv equiv-damaged

# ============================================================================
# RTL reference
# ============================================================================

# The RTL ties scan_out low and the chains drive it in the layout, so the
# port is left out of both designs.
$(EQUIV_DIR)/in/ref.v: $(call hash,$(EQUIV_LIST) $(EQUIV_RTL)) $(VIEWS)
	@mkdir -p $(dir $@)
	gatesyn ref --top demod $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) \
	  -o $@ --findings $(EQUIV_DIR)/in/ref.findings $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	@grep '^x ' $(EQUIV_DIR)/in/ref.findings || true

# ============================================================================
# Synthesis stages
# ============================================================================

# The same synthesis run again, with its inner stages written as hints. A
# netlist that differs from the one of the flow means the layout is behind
# the RTL, and the hints then fit only the newer netlist.
$(EQUIV_DIR)/in/stages/hints.lec: $(call hash,tools/synth.tcl $(SDC) $(EQUIV_LIST) $(EQUIV_RTL)) $(VIEWS)
	@rm -rf $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_DIR)/in
	SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_STAGES=$(EQUIV_DIR)/in/stages \
	  gatesyn tools/synth.tcl demod $(EQUIV_LIST) $(EQUIV_DIR)/synth > $(EQUIV_DIR)/synth.log 2>&1 \
	  || (tail -30 $(EQUIV_DIR)/synth.log; exit 1)
	@cmp -s $(EQUIV_DIR)/synth/demod.v $(EQUIV_SYNTH) \
	  && echo "Stages written for the netlist of the flow" \
	  || echo "Warning: the netlist of the flow differs from this synthesis run"

EQUIV_INPUTS = $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/stages/hints.lec

# ============================================================================
# Proofs
# ============================================================================

equiv: $(EQUIV_INPUTS)
	tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_RUN)

# The check has to find a changed gate. Only exit 1 (not equivalent) counts
# as found, because no answer (2) would also come from a check that is blind.
equiv-damaged: $(EQUIV_INPUTS)
	@status=0; \
	tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR) damaged $(EQUIV_DAMAGE) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "PASS the damaged netlist was found unequal"; \
	else echo "FAIL the damaged netlist gave eqcheck exit $$status, not 1"; exit 1; fi
