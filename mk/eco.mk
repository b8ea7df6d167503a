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

ECO_NETLIST = $(ECO_DIR)/synth/demod.v

$(ECO_NETLIST): $(ECO_DIR)/design.json $(call hash,tools/synth.tcl constraints/func.sdc) $(VIEWS)
	@mkdir -p $(dir $@) $(ECO_DIR)/logs
	$(SYNTH) demod $(ECO_SRC)/rtl/files.f $(dir $@) > $(ECO_DIR)/logs/synth.log 2>&1 || (tail -30 $(ECO_DIR)/logs/synth.log; exit 1)

eco-synth: $(ECO_NETLIST)
