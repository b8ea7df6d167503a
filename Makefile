# ----------------------------------------------------------------------------
# Makefile    Build of the demod block
# ----------------------------------------------------------------------------

include tools/tools.mk

export PDK_ROOT     ?= /opt/pdk
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/sky130hd
export FLOW_DIR      = build/flow
export MACRO_VIEWS   = $(FLOW_DIR)/views
export NETLIST       = $(FLOW_DIR)/synth/demod.v
export SDC           = constraints/flow.sdc
SDC_FILES            = constraints/flow.sdc constraints/func.sdc

SRAMS      = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RTL_LIST  ?= rtl/files.f
RTL_FILES  = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST))
LOG_DIR    = $(FLOW_DIR)/logs
HASH_DIR   = $(FLOW_DIR)/hash

.PHONY: all synth floorplan place early picture layout-picture check utilization clean FORCE
all: gds

# ============================================================================
# Content stamps
# ============================================================================

# A stamp changes only when the content of its file does, so stages rerun
# on real changes and not on a new time stamp.
hash = $(patsubst %,$(HASH_DIR)/%.md5,$(1))

$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

# ============================================================================
# Run-time SRAM views
# ============================================================================

# The LEF copies give every input pin an antenna gate area, which the kit
# leaves out. The Liberty copies replace the 0.04 ns address and mask slew
# limit, which no cell meets at the slow corner, by the flow's 0.2 ns aim.
VIEWS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lef $(MACRO_VIEWS)/$(sram).lib)

$(MACRO_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SRAM_DATA_AIM=1 also puts the aim on the data, select and write-enable
# inputs, which the kit leaves without a limit, so that repair sizes their
# drivers too. Release 1.1 was laid out without it.
SRAM_DATA_AIM ?=

$(MACRO_VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.20 ;/' $< > $@
ifneq ($(SRAM_DATA_AIM),)
	awk '/^ *(bus\(din0\)|pin\(csb0\)|pin\(web0\))/ { aim = 1 } \
	     { print } \
	     aim && /direction *: *input/ { print "        max_transition : 0.20 ;"; aim = 0 }' $@ > $@.aim
	mv $@.aim $@
	@test $$(grep -c 'max_transition : 0.20' $@) -eq 6 || { echo "FAIL $@ does not hold six 0.2 ns limits"; exit 1; }
endif

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(call hash,tools/synth.tcl constraints/func.sdc $(RTL_LIST) $(RTL_FILES)) $(VIEWS)
	@mkdir -p $(LOG_DIR)
	$(SYNTH) demod $(RTL_LIST) $(dir $@) > $(LOG_DIR)/synth.log 2>&1 || (tail -30 $(LOG_DIR)/synth.log; exit 1)

# ============================================================================
# Floorplan and placement stages
# ============================================================================

FLOW_COMMON = flow/settings.tcl flow/libraries.tcl

# stage NAME SCRIPT INPUTS: each stage starts from the database of the one
# before and saves its own database and DEF.
define stage
$(FLOW_DIR)/$(1).odb: $(call hash,flow/$(2).tcl $(FLOW_COMMON) $(3)) $(VIEWS)
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
# PIN_SOURCE_DEF names the pin DEF of an earlier release whose pins the
# layout keeps.
PIN_SOURCE_DEF ?=
export PIN_SOURCE_DEF
$(eval $(call stage,3_pins,pins,$(FLOW_DIR)/2_macros.odb $(PIN_SOURCE_DEF)))
$(eval $(call stage,4_taps,taps,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_pdn,pdn,$(FLOW_DIR)/4_taps.odb))
$(eval $(call stage,6_scan_swap,scan_swap,$(FLOW_DIR)/5_pdn.odb))
$(eval $(call stage,7_global_place,global_place,$(FLOW_DIR)/6_scan_swap.odb $(SDC_FILES) flow/padding.tcl))
$(eval $(call stage,8_scan_stitch,scan_stitch,$(FLOW_DIR)/7_global_place.odb))
$(eval $(call stage,9_place,detail_place,$(FLOW_DIR)/8_scan_stitch.odb $(SDC_FILES) flow/padding.tcl))

include mk/route.mk
include mk/checks.mk
include mk/handoff.mk
include tools/equiv.mk
include mk/clock.mk
include mk/release.mk
include mk/unit.mk
include mk/signoff.mk

floorplan: $(FLOW_DIR)/6_scan_swap.odb
	python3 scripts/utilization.py $(FLOW_DIR)/6_scan_swap.def

place: $(FLOW_DIR)/9_place.odb picture
	python3 scripts/utilization.py $(FLOW_DIR)/9_place.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/9_place.def

# ============================================================================
# Checks and pictures
# ============================================================================

early: $(FLOW_DIR)/9_place.odb
	signoff run signoff/demod.toml --early $(FLOW_DIR)/9_place.def

CHECK_DEF ?= $(FLOW_DIR)/9_place.def

check: $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(CHECK_DEF)

utilization: $(FLOW_DIR)/9_place.odb
	python3 scripts/utilization.py $(FLOW_DIR)/9_place.def

picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/9_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# The routed picture, reduced for the README and run records
layout-picture: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE=$(FLOW_DIR)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1
	convert $(FLOW_DIR)/layout.png -resize 800x -colors 64 runs/layout.png

# The delay spread over 10 s of reception at 20 ppm each way, from the
# model's timebase and release fit (outside CI, about 70 s)
.PHONY: model-delay
model-delay:
	@mkdir -p build/delay_study
	OPENBLAS_NUM_THREADS=1 python3 model/delay_study.py rate --seconds 10 \
	  --validate-seeds 40 --jobs 6 | tee build/delay_study/rate.log

clean:
	rm -rf $(FLOW_DIR)
