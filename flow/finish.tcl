# ----------------------------------------------------------------------------
# finish.tcl    Hand-off netlist, constraints and final DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ============================================================================
# Corners and database
# ============================================================================

set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_cells   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners      {ss_100C_1v60 ff_n40C_1v95}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $env(MACRO_VIEWS)/$cell.lib
  }
}

read_db $env(FLOW_DIR)/$env(FINAL_SOURCE).odb
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Hand-off views
# ============================================================================

# Fill and tap cells carry no logic, so the netlist leaves them out.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match sky130_fd_sc_hd__fill_* $name] || $name eq $tap_cell} {
      lappend physical_cells $name
    }
  }
}

write_verilog -remove_cells $physical_cells $env(FLOW_DIR)/final.v
write_sdc $env(FLOW_DIR)/final.sdc
write_def $env(FLOW_DIR)/final.def
write_db  $env(FLOW_DIR)/final.odb
