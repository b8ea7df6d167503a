# ----------------------------------------------------------------------------
# pins.tcl    Block pins by edge and interface
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $env(FLOW_DIR)/2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc macro_box {label} {
  global block macro_instances dbu
  set box [[$block findInst [dict get $macro_instances $label]] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc ports_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# ============================================================================
# Edge stretches
# ============================================================================

# North pins use the AXI zone between the sample banks and the staging
# macros, south pins the zone between the sample banks and the survivors.
# West and east pins stay within the band between the macro rows.
set north_x0 [lindex [macro_box [lindex $north_west_group end]] 2]
set north_x1 [lindex [macro_box [lindex $north_east_group 0]] 0]
set south_x0 [lindex [macro_box [lindex $south_west_group end]] 2]
set south_x1 [lindex [macro_box [lindex $south_east_group 0]] 0]
set band_y0  [lindex [macro_box [lindex $south_west_group 0]] 3]
set band_y1  [lindex [macro_box [lindex $north_west_group 0]] 1]
set east_y0  [lindex [macro_box [lindex $south_east_group end]] 3]
set east_y1  [lindex [macro_box [lindex $north_east_group end]] 1]

set_io_pin_constraint -pin_names [ports_matching $west_pins]  -region [format "left:%.2f-%.2f"   $band_y0 $band_y1]
set_io_pin_constraint -pin_names [ports_matching $east_pins]  -region [format "right:%.2f-%.2f"  $east_y0 $east_y1]
set_io_pin_constraint -pin_names [ports_matching $north_pins] -region [format "top:%.2f-%.2f"    $north_x0 $north_x1]
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region [format "bottom:%.2f-%.2f" $south_x0 $south_x1]

# ============================================================================
# Interface groups
# ============================================================================

# Buses stay together and in bit order
foreach group {
  {adc_i*} {adc_q*}
  {out_data* out_channel* out_frame out_valid out_ready}
  {axi_aw*} {axi_w*} {axi_b*} {axi_ar*} {axi_r*}
  {ring_in_*} {ring_out_*}
  {scan_in*} {scan_out*}
} {
  set names [ports_matching $group]
  if {[llength $names] > 1} {
    set_io_pin_constraint -pin_names $names -group -order
  }
}

# A later release of the block keeps the pins of the abstract that the chip
# already holds, so it copies every pin from that release's pin DEF.
if {[info exists env(PIN_SOURCE_DEF)] && $env(PIN_SOURCE_DEF) ne ""} {
  set file [open $env(PIN_SOURCE_DEF)]
  set text [read $file]
  close $file
  regexp {DISTANCE MICRONS (\d+)} $text -> source_dbu
  set pins_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set copied 0
  set scale [expr {$dbu / $source_dbu}]
  set tech  [ord::get_db_tech]
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pins_section] {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}] \
      [expr {($x + $x2) * $scale}] [expr {($y + $y2) * $scale}]
    $pin setPlacementStatus PLACED
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    puts "Error: $copied pins copied from $env(PIN_SOURCE_DEF) for [llength [$block getBTerms]] ports"
    exit 1
  }
} else {
  place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -corner_avoidance 20
}

write_db  $env(FLOW_DIR)/3_pins.odb
write_def $env(FLOW_DIR)/3_pins.def
