# ----------------------------------------------------------------------------
# floorplan.tcl    Die, core rows and routing tracks
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach cell $sram_cells {
  read_lef $macro_views/$cell.lef
}
read_verilog $env(NETLIST)
link_design $design_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Area of the scan netlist
# ============================================================================

# Flops are counted at the size of the scan flop that replaces them.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regsub {__(e?df)} [$master getName] {__s\1} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Taps stand every 2 x 14 um along each row outside the macros.
set tap_master   [$db findMaster $tap_cell]
set tap_area     [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_fraction [expr {$tap_area / (2.0 * $tap_distance * $row_height)}]

set start_utilization [expr {($cell_area + $macro_area * (1.0 - $tap_fraction)) / ($core_width * $core_height) + $tap_fraction}]

puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $start_utilization}]]

if {$start_utilization > $start_utilization_ceiling} {
  puts [format "Error: the netlist needs %.1f%% of the frozen core, above the %.0f%% ceiling" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $start_utilization_ceiling}]]
  exit 1
}

# ============================================================================
# Outline
# ============================================================================

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site unithd

source $platform_dir/make_tracks.tcl

write_db  $env(FLOW_DIR)/1_floorplan.odb
write_def $env(FLOW_DIR)/1_floorplan.def
