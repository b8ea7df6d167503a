# ----------------------------------------------------------------------------
# release.mk    Release 1.5: patched RTL laid out in its own run
# ----------------------------------------------------------------------------

# The locked release 1.1 RTL and bench stay as released. Release 1.5 is a
# copy with patches/rtl.patch and patches/bench.patch applied, laid out from
# synthesis by the same stage scripts as release 1.1 in a folder of its own,
# and held to the release 1.1 abstract by its sign-off's frozen check.

.PHONY: release-sources

REL_DIR      = build/rel15
REL_SRC      = $(REL_DIR)/src
REL_FLOW     = $(REL_DIR)/flow
REL_PATCHES  = patches/rtl.patch patches/bench.patch
BASE_SOURCES = design.json rtl/files.f tb/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v)

# patched-sources FOLDER PATCHES
define patched-sources
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r rtl tb design.json $(1)/src/
	for patch in $(2); do patch -p1 --quiet --no-backup-if-mismatch -d $(1)/src < $$patch || exit 1; done
	sed -i -e 's|^rtl/|$(1)/src/rtl/|' $(1)/src/rtl/files.f
	sed -i -e 's|^tb/|$(1)/src/tb/|' $(1)/src/tb/files.f
	python3 scripts/eco_design.py $(1)/src/design.json $(1)/src --out $(1)/design.json
endef

$(REL_DIR)/design.json: $(call hash,$(REL_PATCHES) $(BASE_SOURCES) scripts/eco_design.py)
	$(call patched-sources,$(REL_DIR),$(REL_PATCHES))

release-sources: $(REL_DIR)/design.json

# Release 1.2 sources, for the unit tests that must fail on them
PREVIOUS_DIR     = build/rel12
PREVIOUS_PATCHES = eco/rtl.patch eco/bench.patch

$(PREVIOUS_DIR)/design.json: $(call hash,$(PREVIOUS_PATCHES) $(BASE_SOURCES) scripts/eco_design.py)
	$(call patched-sources,$(PREVIOUS_DIR),$(PREVIOUS_PATCHES))

# Release 1.3 sources, for the unit tests that must fail on them
REL13_DIR     = build/rel13
REL13_PATCHES = patches/release-1.3/rtl.patch patches/release-1.3/bench.patch

$(REL13_DIR)/design.json: $(call hash,$(REL13_PATCHES) $(BASE_SOURCES) scripts/eco_design.py)
	$(call patched-sources,$(REL13_DIR),$(REL13_PATCHES))

# Release 1.4 sources, for the unit tests that must fail on them
REL14_DIR     = build/rel14
REL14_PATCHES = patches/release-1.4/rtl.patch patches/release-1.4/bench.patch

$(REL14_DIR)/design.json: $(call hash,$(REL14_PATCHES) $(BASE_SOURCES) scripts/eco_design.py)
	$(call patched-sources,$(REL14_DIR),$(REL14_PATCHES))

# ============================================================================
# Layout of release 1.5
# ============================================================================

# Every target of the release 1.1 flow and its checks runs on release 1.5
# through these folders: release-gds, release-check, release-rule-report and
# so on. The SRAM data, select and write-enable inputs carry the repair aim.
REL_HANDOFF_SIGNOFF ?= build/signoff/demod_rel15
REL_PINS      = $(FLOW_DIR)/3_pins.def
REL_OVERRIDES = FLOW_DIR=$(REL_FLOW) NETLIST=$(REL_FLOW)/synth/demod.v RTL_LIST=$(REL_SRC)/rtl/files.f \
                PIN_SOURCE_DEF=$(REL_PINS) ECO_PASSES=2 \
                SRAM_DATA_AIM=1 CHECK_DIR=$(REL_DIR)/checks XCHECK_FILES=$(REL_SRC)/rtl/files.f \
                EQUIV_DIR=$(REL_DIR)/equiv EQUIV_LIST=$(REL_SRC)/rtl/files.f \
                HANDOFF_LAYOUT=$(REL_FLOW) HANDOFF_DIR=$(REL_DIR)/handoff HANDOFF_SIGNOFF=$(REL_HANDOFF_SIGNOFF) \
                SRAM_SLEW_PARASITICS=$(REL_HANDOFF_SIGNOFF)/parasitics

REL_TARGETS = synth place gds picture layout-picture utilization check rule-report clock-report scan-shift reset-timing \
              xcheck equiv equiv-damaged sram-slew handoff handoff-views handoff-check handoff-check-faults

# The pins are those of the release 1.1 layout, whose abstract the chip holds.
$(addprefix release-,$(REL_TARGETS)): release-%: $(REL_DIR)/design.json $(FLOW_DIR)/3_pins.odb
	$(MAKE) --no-print-directory $* $(REL_OVERRIDES)
