# ----------------------------------------------------------------------------
# route.mk    Clock tree, routing and GDS stages of demod
# ----------------------------------------------------------------------------

.PHONY: cts groute route eco gds

PYTHON_EXE ?= python3

# ============================================================================
# Clock tree and routing stages
# ============================================================================

# Each stage starts from the saved database of the one before, through the
# stage rule and content stamps of the Makefile.
$(eval $(call stage,10_cts,clock_tree,$(FLOW_DIR)/9_place.odb $(SDC_FILES) flow/padding.tcl $(CLOCK_TREE_HOOK)))
$(eval $(call stage,11_groute,global_route,$(FLOW_DIR)/10_cts.odb $(SDC_FILES) flow/padding.tcl))
$(eval $(call stage,12_route,detail_route,$(FLOW_DIR)/11_groute.odb $(SDC_FILES)))
$(eval $(call stage,13_eco,eco,$(FLOW_DIR)/12_route.odb $(SDC_FILES) flow/padding.tcl))

# ECO_PASSES=2 runs the repair again on its own database, for a layout whose
# first pass left a rerouted net over a limit (release 1.5). The last pass
# feeds the finishing stage and the checks.
ECO_PASSES ?= 1
ifeq ($(ECO_PASSES),2)
FINAL_SOURCE = 14_eco

$(FLOW_DIR)/14_eco.odb: $(call hash,flow/eco.tcl $(FLOW_COMMON) $(FLOW_DIR)/13_eco.odb $(SDC_FILES) flow/padding.tcl) $(VIEWS)
	@mkdir -p $(LOG_DIR)
	ECO_INPUT=13_eco ECO_OUTPUT=14_eco $(PNR) flow/eco.tcl > $(LOG_DIR)/14_eco.log 2>&1 || (tail -30 $(LOG_DIR)/14_eco.log; exit 1)
else
FINAL_SOURCE = 13_eco
endif
export FINAL_SOURCE

cts: $(FLOW_DIR)/10_cts.odb

groute: $(FLOW_DIR)/11_groute.odb
	@grep -E "$(GROUTE_SUMMARY)" $(LOG_DIR)/11_groute.log || true
	@cat $(FLOW_DIR)/reports/groute_slack.rpt

# The router's own count and a fresh check of the routed database, which
# also sees supply wires and blockages, must both be empty.
route: $(FLOW_DIR)/12_route.odb
	@cat $(FLOW_DIR)/reports/route_slack.rpt
	@router=$$(grep -c "^violation type" $(FLOW_DIR)/reports/route_drc.rpt); \
	 checked=$$(grep -c "^violation type" $(FLOW_DIR)/reports/route_check_drc.rpt); \
	 echo "router violations $$router, routed database check $$checked"; \
	 test "$$router" -eq 0 && test "$$checked" -eq 0

# Electrical repair on the routed database, with the same two checks
eco: $(FLOW_DIR)/13_eco.odb
	@cat $(FLOW_DIR)/reports/eco_slack.rpt
	@cat $(FLOW_DIR)/reports/eco_electrical.rpt
	@router=$$(grep -c "^violation type" $(FLOW_DIR)/reports/eco_drc.rpt); \
	 checked=$$(grep -c "^violation type" $(FLOW_DIR)/reports/eco_check_drc.rpt); \
	 echo "router violations $$router, repaired database check $$checked"; \
	 test "$$router" -eq 0 && test "$$checked" -eq 0

# ============================================================================
# Hand-off views and GDS
# ============================================================================

$(FLOW_DIR)/final.def: $(call hash,flow/finish.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(FINAL_SOURCE).odb $(SDC_FILES)) $(VIEWS)
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/finish.tcl > $(LOG_DIR)/finish.log 2>&1 || (tail -30 $(LOG_DIR)/finish.log; exit 1)

CELL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
GDS_LEFS  = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
            $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
            $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lef)

$(FLOW_DIR)/final.gds: $(call hash,scripts/gds_merge.py $(FLOW_DIR)/final.def)
	$(PYTHON_EXE) scripts/gds_merge.py \
	  --def  $(FLOW_DIR)/final.def \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) \
	  --out  $@ > $(LOG_DIR)/gds.log 2>&1 || (tail -30 $(LOG_DIR)/gds.log; exit 1)

gds: $(FLOW_DIR)/final.gds
