# ----------------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay, skew and tree slew
# ----------------------------------------------------------------------------

# ============================================================================
# Corner, layout and constraints
# ============================================================================

set corner      $env(CLOCK_CORNER)
set mode        $env(CLOCK_MODE)
set database    $env(CLOCK_DATABASE)
set parasitics  $env(CLOCK_PARASITICS)
set sdc_files   $env(CLOCK_SDC)
set clock_names {clk_core clk_adc clk_ring}

set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_cells   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The SRAMs have a typical view only, which stands in at every corner.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach cell $sram_cells {
  read_liberty $env(MACRO_VIEWS)/$cell.lib
}
read_db $database

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

# A routed layout takes the flow's SPEF of this corner. Where the flow
# extracts no such corner (tt), the same rules are run here, with the kit's
# cut resistances that the technology LEF leaves out.
set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

if {$parasitics eq "placement"} {
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
  extract_parasitics -ext_model_file $rules

  # The timer sees the extraction only once it is read back from SPEF.
  set spef [file rootname $env(CLOCK_OUTPUT)].spef
  write_spef $spef
  read_spef $spef
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "FAIL clock report: no parasitics at $parasitics"
  exit 1
}

# ============================================================================
# Clock-path slew limit from the SDC
# ============================================================================

# The limit is read back from the constraints as the timer holds them, so
# that every form of set_max_transition -clock_path counts.
set written_sdc [file join [file dirname $env(CLOCK_OUTPUT)] clock_report_$mode.sdc]
write_sdc $written_sdc
set slew_limit {}
set file [open $written_sdc]
foreach line [split [read $file] \n] {
  if {![regexp {^set_max_transition\s+-clock_path(?:\s+-(?:rise|fall))?\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)} $line -> value names]} {
    continue
  }
  foreach name $names {
    if {![dict exists $slew_limit $name] || $value < [dict get $slew_limit $name]} {
      dict set slew_limit $name $value
    }
  }
}
close $file

# ============================================================================
# Walk of each clock tree
# ============================================================================

# From the clock port through buffers, inverters, muxes and clock gates to
# the register and SRAM clock pins. A pin that carries no clock (a constant
# select or a gate's enable) ends the walk.
proc walk_clock_tree {port} {
  set tree_pins {}
  set sinks {}
  set pending [get_nets -of_objects $port]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend tree_pins $pin
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend tree_pins $output
          lappend pending {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  list $tree_pins $sinks
}

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# ============================================================================
# Figures
# ============================================================================

set failures {}
set rows {}
foreach clock_name $clock_names {
  set port [get_ports $clock_name]
  lassign [walk_clock_tree $port] tree_pins sinks
  if {![llength $sinks]} {
    lappend failures "$clock_name reaches no register"
    continue
  }

  set arrivals {}
  foreach sink $sinks {
    lappend arrivals [list [get_property $sink arrival_max_rise] [get_full_name $sink]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0]   earliest earliest_pin
  lassign [lindex $arrivals end] latest   latest_pin
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]

  set worst_slew -1.0
  set worst_pin  ""
  set over {}
  if {[dict exists $slew_limit $clock_name]} {
    set limit [dict get $slew_limit $clock_name]
  } else {
    set limit ""
    lappend failures "$clock_name has no set_max_transition -clock_path in the SDC, so its slew is not checked"
  }
  foreach pin $tree_pins {
    set slew [pin_slew $pin]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  if {[llength $over]} {
    lappend failures "$clock_name has [llength $over] tree pins over $limit ns"
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
      puts [format "over   %-9s %7.3f  %s" $clock_name {*}$entry]
    }
  }

  lappend rows [list $clock_name [llength $sinks] $earliest $mean $latest \
    [expr {$latest - $earliest}] [llength $tree_pins] $worst_slew \
    [expr {$limit eq "" ? "none" : $limit}] [llength $over]]
  puts [format "early  %-9s %7.3f  %s" $clock_name $earliest $earliest_pin]
  puts [format "late   %-9s %7.3f  %s" $clock_name $latest $latest_pin]
  puts [format "slew   %-9s %7.3f  %s" $clock_name $worst_slew $worst_pin]
}

# ============================================================================
# Report
# ============================================================================

set report [open $env(CLOCK_OUTPUT) w]
puts $report "Clock report, $mode mode at $corner"
puts $report "Layout $database, parasitics $parasitics"
puts $report "Arrivals are late rising-edge arrivals at register and SRAM clock pins (ns)."
puts $report ""
puts $report [format "%-9s %6s %7s %7s %7s %7s %6s %7s %6s %5s" \
  clock sinks min mean max skew pins slew limit over]
foreach row $rows {
  puts $report [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f %6d %7.3f %6s %5d" {*}$row]
}
puts $report ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
} else {
  puts $report "PASS every clock tree pin within the SDC's clock-path slew limit"
}
close $report

set report [open $env(CLOCK_OUTPUT)]
puts [read $report]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
