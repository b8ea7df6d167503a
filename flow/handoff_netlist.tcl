# ----------------------------------------------------------------------------
# handoff_netlist.tcl    Final netlists with and without supply pins
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $env(HANDOFF_LAYOUT)/final.odb

# Fill and tap cells carry no logic, so the netlists leave them out
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match sky130_fd_sc_hd__fill_* $name] || $name eq $tap_cell} {
      lappend physical_cells $name
    }
  }
}

write_verilog -remove_cells $physical_cells $env(HANDOFF_NETLIST)
write_verilog -remove_cells $physical_cells -include_pwr_gnd $env(HANDOFF_PG_NETLIST)
