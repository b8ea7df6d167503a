# ----------------------------------------------------------------------------
# handoff_timing.tcl    Liberty model of one mode at one corner
# ----------------------------------------------------------------------------

set corner $env(HANDOFF_CORNER)
set mode   $env(HANDOFF_MODE)

# ============================================================================
# Corner and database
# ============================================================================

# One corner a session. With several corners loaded, the model of the fast
# corner takes the slow clock-to-output delays and hides hold misses.
set sram_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach cell $sram_cells {
  read_liberty $env(MACRO_VIEWS)/$cell.lib
}
read_db   $env(HANDOFF_LAYOUT)/final.odb
read_spef $env(HANDOFF_SPEF)

# ============================================================================
# Constraints and model
# ============================================================================

# The view SDC is the mode's own without its driving cell, which would
# otherwise enter every arc of the model.
set ::clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name demod_${mode}_$corner -cell_name demod $env(HANDOFF_LIBERTY)
