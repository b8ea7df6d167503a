# ----------------------------------------------------------------------------
# padding.tcl    Placement padding before each legalization
# ----------------------------------------------------------------------------

proc masters_matching {patterns} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $patterns {
        if {[string match $pattern [$master getName]]} {
          lappend names [$master getName]
          break
        }
      }
    }
  }
  return $names
}

set padded_masters       [masters_matching [concat $padded_cells $tie_padding_cells]]
set clock_buffer_masters [masters_matching $clock_buffer_cells]

set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
set_placement_padding -masters $clock_buffer_masters -left $clock_buffer_padding -right $clock_buffer_padding

# The tie cells of the tie rows abut a tap and have no gate beside them, so
# they keep no padding there.
set tie_row_cells [get_cells -quiet tie_cell_*]
if {[llength $tie_row_cells] > 0} {
  set_placement_padding -instances $tie_row_cells -left 0 -right 0
}
