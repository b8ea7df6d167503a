# ----------------------------------------------------------------------------
# eco.mk    Functional ECO of release 1.2 on the release 1.1 layout
# ----------------------------------------------------------------------------

.PHONY: eco-sources eco-synth

ECO_DIR      = build/eco12
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = eco/rtl.patch eco/bench.patch
BASE_SOURCES = design.json rtl/files.f tb/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v)

# ============================================================================
# Patched sources
# ============================================================================

# The base RTL and bench stay as released. The ECO works on a copy with both
# patches applied, and its design description points at that copy.
$(ECO_DIR)/design.json: $(call hash,$(ECO_PATCHES) $(BASE_SOURCES) scripts/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do test -s $$patch || continue; patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f
	sed -i -e 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/files.f
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) --out $@

eco-sources: $(ECO_DIR)/design.json

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

ECO_NETLIST      = $(ECO_DIR)/synth/demod.v
ECO_CONE_NETLIST = $(ECO_DIR)/synth_cones/demod.v
ECO_SYNTH_SDC    = constraints/eco_synth.sdc

# The patched RTL as the release synthesizes it. Sign-off and the
# equivalence check compare the ECO layout's netlist with this one.
$(ECO_NETLIST): $(ECO_DIR)/design.json $(call hash,tools/synth.tcl constraints/func.sdc) $(VIEWS)
	@mkdir -p $(dir $@) $(ECO_DIR)/logs
	$(SYNTH) demod $(ECO_SRC)/rtl/files.f $(dir $@) > $(ECO_DIR)/logs/synth.log 2>&1 || (tail -30 $(ECO_DIR)/logs/synth.log; exit 1)

# The cones that the ECO places come from a second synthesis under the
# ECO's own limits. Compared whole with the layout, whose other logic is the
# release's, that netlist left 14 timebase registers undecided in sign-off's
# equivalence check (run 18), because the limits had mapped them anew.
$(ECO_CONE_NETLIST): $(ECO_DIR)/design.json $(call hash,tools/synth.tcl constraints/func.sdc $(ECO_SYNTH_SDC)) $(VIEWS)
	@mkdir -p $(dir $@) $(ECO_DIR)/logs
	SYNTH_EXTRA_SDC=$(ECO_SYNTH_SDC) $(SYNTH) demod $(ECO_SRC)/rtl/files.f $(dir $@) > $(ECO_DIR)/logs/synth_cones.log 2>&1 || (tail -30 $(ECO_DIR)/logs/synth_cones.log; exit 1)

eco-synth: $(ECO_NETLIST) $(ECO_CONE_NETLIST)

# ============================================================================
# Patch cones
# ============================================================================

# Registers whose RTL the patch changes. Registers that only the patched
# netlist has are added without being named here.
ECO_CHANGED = u_viterbi.u_output.remainder* u_viterbi.u_output.frame_length*
ECO_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lib)
ECO_PATCH   = $(ECO_DIR)/patch.txt

$(ECO_PATCH): $(NETLIST) $(ECO_CONE_NETLIST) $(call hash,scripts/eco_cones.py)
	python3 scripts/eco_cones.py --base $(NETLIST) --new $(ECO_CONE_NETLIST) \
	  $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  $(foreach pattern,$(ECO_CHANGED),--changed '$(pattern)') --out $@

# ============================================================================
# Run-time SRAM views of the ECO
# ============================================================================

# Release 1.1 held only the address and mask inputs to the 0.2 ns aim, and
# its data, select and write-enable inputs reached 0.66 ns at ss. The ECO's
# copies put the aim on those inputs too, so that its repair stage fixes
# their drivers. The LEF copies are those of the release.
ECO_VIEWS = $(ECO_DIR)/views

$(ECO_VIEWS)/%.lib: $(MACRO_VIEWS)/%.lib
	@mkdir -p $(dir $@)
	awk '/^ *(bus\(din0\)|pin\(csb0\)|pin\(web0\))/ { aim = 1 } \
	     { print } \
	     aim && /direction *: *input/ { print "        max_transition : 0.20 ;"; aim = 0 }' $< > $@
	@test $$(grep -c 'max_transition : 0.20' $@) -eq 6 || { echo "FAIL $@ does not hold six 0.2 ns limits"; exit 1; }

$(ECO_VIEWS)/%.lef: $(MACRO_VIEWS)/%.lef
	@mkdir -p $(dir $@)
	cp $< $@

ECO_VIEW_FILES = $(foreach sram,$(SRAMS),$(ECO_VIEWS)/$(sram).lef $(ECO_VIEWS)/$(sram).lib)
.SECONDARY: $(ECO_VIEW_FILES)

# ============================================================================
# ECO stages on the release 1.1 database
# ============================================================================

ECO_FLOW  = $(ECO_DIR)/flow
ECO_START = $(FLOW_DIR)/final.odb
ECO_ENV   = FLOW_DIR=$(ECO_FLOW) MACRO_VIEWS=$(ECO_VIEWS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH)

.PHONY: eco-frame eco-repair eco-layout eco-gds

# The functional change, legalized and routed
$(ECO_FLOW)/12_route.odb: $(call hash,flow/eco_frame.tcl flow/eco_route.tcl $(FLOW_COMMON) flow/padding.tcl $(SDC_FILES) $(ECO_PATCH) $(ECO_VIEW_FILES)) $(ECO_START)
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(PNR) flow/eco_frame.tcl > $(ECO_FLOW)/logs/12_eco_frame.log 2>&1 || (tail -30 $(ECO_FLOW)/logs/12_eco_frame.log; exit 1)

# Electrical and timing repair of the ECO's own cells on routed parasitics
$(ECO_FLOW)/13_eco.odb: $(call hash,flow/eco_frame_repair.tcl $(ECO_REPAIR_HOOK) flow/eco_route.tcl $(FLOW_COMMON) flow/padding.tcl $(SDC_FILES) $(ECO_FLOW)/12_route.odb)
	$(ECO_ENV) $(PNR) flow/eco_frame_repair.tcl > $(ECO_FLOW)/logs/13_eco.log 2>&1 || (tail -30 $(ECO_FLOW)/logs/13_eco.log; exit 1)

$(ECO_FLOW)/final.def: $(call hash,flow/finish.tcl $(FLOW_COMMON) $(SDC_FILES) $(ECO_FLOW)/13_eco.odb)
	$(ECO_ENV) $(PNR) flow/finish.tcl > $(ECO_FLOW)/logs/finish.log 2>&1 || (tail -30 $(ECO_FLOW)/logs/finish.log; exit 1)

$(ECO_FLOW)/final.gds: $(call hash,scripts/gds_merge.py $(ECO_FLOW)/final.def)
	$(PYTHON_EXE) scripts/gds_merge.py \
	  --def  $(ECO_FLOW)/final.def \
	  --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) \
	  --out  $@ > $(ECO_FLOW)/logs/gds.log 2>&1 || (tail -30 $(ECO_FLOW)/logs/gds.log; exit 1)

eco-frame:  $(ECO_FLOW)/12_route.odb
eco-repair: $(ECO_FLOW)/13_eco.odb
eco-layout: $(ECO_FLOW)/final.def
eco-gds:    $(ECO_FLOW)/final.gds

# ============================================================================
# Project checks on the ECO layout
# ============================================================================

# The same targets as for release 1.1, pointed at the ECO's layout, patched
# RTL and own folders. eco-rule-report, for example, runs rule-report so.
ECO_HANDOFF_SIGNOFF ?= build/signoff/demod_eco
ECO_RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(ECO_SRC)/rtl/files.f 2>/dev/null)
ECO_OVERRIDES = CHECK_DIR=$(ECO_DIR)/checks CHECK_DEF=$(ECO_FLOW)/final.def \
                RULE_DATABASE=$(ECO_FLOW)/13_eco.odb SCAN_DATABASE=$(ECO_FLOW)/13_eco.odb \
                CLOCK_DATABASE=$(ECO_FLOW)/13_eco.odb XCHECK_FILES=$(ECO_SRC)/rtl/files.f \
                EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_NETLIST=$(ECO_FLOW)/final.v EQUIV_LIST=$(ECO_SRC)/rtl/files.f \
                EQUIV_RTL="$(ECO_RTL_FILES)" EQUIV_SYNTH=$(ECO_NETLIST) \
                HANDOFF_LAYOUT=$(ECO_FLOW) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SIGNOFF=$(ECO_HANDOFF_SIGNOFF) \
                SRAM_SLEW_LAYOUT=$(ECO_FLOW) SRAM_SLEW_PARASITICS=$(ECO_HANDOFF_SIGNOFF)/parasitics

ECO_TARGETS = check rule-report clock-report scan-shift xcheck equiv equiv-damaged sram-slew \
              handoff handoff-views handoff-check handoff-check-faults

$(addprefix eco-,$(ECO_TARGETS)): eco-%: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory $* $(ECO_OVERRIDES)

# ============================================================================
# Frame position of the output stage
# ============================================================================

# The patched output stage alone against the frame position rule. The
# faults target shows the test failing on release 1.1's output stage and on
# a reference rule that reads the index distance without its sign.
FRAME_UNIT_DIR   = $(ECO_DIR)/checks/frame_unit
FRAME_UNIT_FILES = tb/models/sky130_fd_sc_hd__sdlclkp_2.v rtl/clock_gate.sv tests/unit/frame_position_tb.sv

.PHONY: eco-frame-unit eco-frame-unit-faults

# frame-unit OUTPUT_STAGE LOG PLUSARGS
frame_unit = mkdir -p $(FRAME_UNIT_DIR) && \
	$(SIM_RUN) $(FRAME_UNIT_FILES) $(1) --top frame_position_tb --seed 1 $(3) > $(FRAME_UNIT_DIR)/$(2).log 2>&1

eco-frame-unit: $(ECO_DIR)/design.json
	@$(call frame_unit,$(ECO_SRC)/rtl/output_stage.sv,patched,) || { tail -5 $(FRAME_UNIT_DIR)/patched.log; exit 1; }
	@tail -2 $(FRAME_UNIT_DIR)/patched.log

eco-frame-unit-faults: $(ECO_DIR)/design.json
	@status=0; \
	if $(call frame_unit,rtl/output_stage.sv,release11,); then echo "FAIL release 1.1's output stage passed"; status=1; \
	else echo "PASS release 1.1's output stage fails: $$(grep -m1 -o 'channel .*' $(FRAME_UNIT_DIR)/release11.log)"; fi; \
	if $(call frame_unit,$(ECO_SRC)/rtl/output_stage.sv,damaged,+damaged_rule); then echo "FAIL the damaged rule passed"; status=1; \
	else echo "PASS the damaged rule fails: $$(tail -2 $(FRAME_UNIT_DIR)/damaged.log | head -1)"; fi; \
	exit $$status

# ============================================================================
# Picture of the ECO cells
# ============================================================================

.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/final.def flow/eco_picture.tcl
	PICTURE_DEF=$(ECO_FLOW)/final.def ECO_CHANGES=$(ECO_FLOW)/eco_changes.txt PICTURE=$(ECO_DIR)/eco_cells.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco_picture.tcl > $(ECO_DIR)/logs/eco_picture.log 2>&1
	convert $(ECO_DIR)/eco_cells.png -resize 800x -colors 64 runs/eco-cells.png
