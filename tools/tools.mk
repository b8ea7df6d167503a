# ----------------------------------------------------------------------------
# tools.mk    Tool commands used by the Makefile
# ----------------------------------------------------------------------------

THREADS        = 8

# Synthesis: TOP FILE_LIST OUTPUT_FOLDER
SYNTH          = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Floorplan, placement and routing stages: SCRIPT
PNR            = laypnr -exit -no_splash -threads $(THREADS)

# Hooks with the tree builder's and router's own options, sourced by the
# layout stages
export CLOCK_TREE_HOOK  = tools/clock_tree_options.tcl
export CLOCK_TRUNK_HOOK = tools/clock_trunk_layers.tcl
export ECO_REPAIR_HOOK  = tools/eco_repair_options.tcl

# Global router lines that summarize overflow and wire length
GROUTE_SUMMARY = GRT-9010|GRT-9011|GRT-0018

# Simulation and equivalence
SIM            = poppy
EQUIV          = eqcheck

# Four-state simulation run: [DEFINES] --top TOP -f FILE_LIST [+PLUSARGS]
SIM_RUN        = $(SIM) sim
