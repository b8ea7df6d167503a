# ----------------------------------------------------------------------------
# sram_slew.tcl    Slew at the SRAM port 0 inputs
# ----------------------------------------------------------------------------

foreach name {SRAM_CORNER SRAM_MODE SRAM_LAYOUT SRAM_SPEF SRAM_AIM SRAM_REPORT} {
  if {![info exists env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
set corner $env(SRAM_CORNER)
set mode   $env(SRAM_MODE)
set aim    $env(SRAM_AIM)

# ============================================================================
# Corner and layout
# ============================================================================

set sram_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach cell $sram_cells {
  read_liberty $env(MACRO_VIEWS)/$cell.lib
}
read_db   $env(SRAM_LAYOUT)/final.odb
read_spef $env(SRAM_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Port 0 inputs
# ============================================================================

# The kit's setup and hold tables of these pins end at 0.04 ns of input
# slew, so every figure above that is timed by extrapolation.
set groups {addr0 din0 csb0 web0 wmask0}
set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] == 0} {
  puts "FAIL no SRAM instance in $env(SRAM_LAYOUT)/final.odb"
  exit 1
}

set rows {}
set missing {}
foreach macro $macros {
  set found {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {![regexp {^([a-z0-9]+)(\[\d+\])?$} $pin_name -> group] || $group ni $groups} {
      continue
    }
    dict incr found $group
    set net     [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set loads   [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] == 1} {
      set driver      [get_full_name $drivers]
      set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
    } else {
      set driver      "[llength $drivers] drivers on [get_full_name $net]"
      set driver_cell none
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      puts "FAIL no slew at [get_full_name $pin]"
      exit 1
    }
    lappend rows [list [expr {max($rise, $fall)}] $rise $fall [get_full_name $pin] $driver $driver_cell $loads]
  }
  foreach group $groups {
    if {![dict exists $found $group]} {
      lappend missing "[get_full_name $macro]/$group"
    }
  }
}
if {[llength $missing]} {
  puts "FAIL pins not found: [join $missing {, }]"
  exit 1
}

# ============================================================================
# Report
# ============================================================================

set rows [lsort -real -decreasing -index 0 $rows]
set over {}
foreach row $rows {
  if {[lindex $row 0] > $aim} {
    lappend over $row
  }
}

set report [open $env(SRAM_REPORT) w]
puts $report [format "# SRAM port 0 input slew at %s, %s mode, aim %.3f ns" $corner $mode $aim]
puts $report [format "%-50s %8s %8s %8s  %-40s %-28s %5s" pin worst rise fall driver cell loads]
foreach row $rows {
  lassign $row worst rise fall pin driver driver_cell loads
  puts $report [format "%-50s %8.4f %8.4f %8.4f  %-40s %-28s %5d" $pin $worst $rise $fall $driver $driver_cell $loads]
}
close $report

puts [format "%-50s %8s  %-40s %s" pin "slew" driver cell]
foreach row [lrange $rows 0 9] {
  lassign $row worst rise fall pin driver driver_cell loads
  puts [format "%-50s %8.4f  %-40s %s" $pin $worst $driver $driver_cell]
}

set summary [format "SRAM input slew at %s in %s mode: %d pins on %d macros, worst %.4f ns at %s (%s)" \
  $corner $mode [llength $rows] [llength $macros] [lindex $rows 0 0] [lindex $rows 0 3] [lindex $rows 0 5]]
if {[llength $over]} {
  puts "FAIL $summary, [llength $over] over the $aim ns aim"
  exit 1
}
puts "PASS $summary, all within the $aim ns aim"
