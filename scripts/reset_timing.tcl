# ----------------------------------------------------------------------------
# reset_timing.tcl    Timing through register clear and set pins
# ----------------------------------------------------------------------------

# Every reset is asserted just after an edge of the clock of the flops that
# it clears, so a flop cleared by it changes its output within the cycle and
# other flops, which the reset may not clear, sample that change at the next
# edge. The timer skips the clear-to-output arcs unless told, so this report
# times them: setup at the slow corner and hold at the fast one.

# ============================================================================
# Corner, layout and constraints
# ============================================================================

set corner     $env(RESET_CORNER)
set database   $env(RESET_DATABASE)
set parasitics $env(RESET_PARASITICS)
set sdc        $env(RESET_SDC)
set check      [expr {[string match ss_* $corner] ? "max" : "min"}]

set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_cells   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach cell $sram_cells {
  read_liberty $env(MACRO_VIEWS)/$cell.lib
}
read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]

if {![file exists $parasitics]} {
  puts "FAIL reset timing: no parasitics at $parasitics"
  exit 1
}
read_spef $parasitics

set sta_preset_clear_arcs_enabled 1

# ============================================================================
# Reset events and the flops that run on through them
# ============================================================================

# Each event names the outputs that assert a reset and the ends that the
# reset does not clear: flops and ports that keep running while it holds.
# Where every flop on the way takes its reset on a clock edge, no path
# through a clear pin is left, and the event passes as such. An event whose
# sources or ends are not found fails.
# Their paths through clear and set pins are timed like data, because the
# assertion comes just after a clock edge. The AXI ports are left out of
# the AXI event, because the SDRAM controller is in reset with them.
set axi_registers {}
set other_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_deinterleaver.u_axi_master.* [get_full_name $cell]]} {
    lappend axi_registers $cell
  } else {
    lappend other_registers $cell
  }
}

# Recovery and removal at the clear pins themselves are the sign-off's. The
# scan inputs are left out, because scan_en is 0 while a reset acts in
# function, so the flops take their D pins.
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input && is_clock == 0"] {
    set pin_name [lindex [split [get_full_name $pin] /] end]
    if {$pin_name ni {RESET_B SET_B SCD SCE}} {
      lappend pins $pin
    }
  }
  return $pins
}

# The held core reset and the ring-in-reset flag are cleared by the pin's
# synchronizer itself, and the rest of the reset control reads them.
set held_reset_readers {}
foreach cell [get_cells u_reset_control.*] {
  set name [get_full_name $cell]
  if {![string match u_reset_control.core_release* $name] && ![string match u_reset_control.u_ring_in_reset_sync.* $name]} {
    lappend held_reset_readers $cell
  }
}

proc outputs_of {pattern} {
  return [get_pins -of_objects [get_cells $pattern] -filter "direction == output"]
}

set events [list \
  core_pin [outputs_of u_reset_control.u_core_sync.stage2*] \
       [concat [data_pins $held_reset_readers] [data_pins [get_cells u_registers.*]] [data_pins $axi_registers]] \
  core [outputs_of u_reset_control.release_copy*] \
       [concat [data_pins $axi_registers] [get_ports {out_*}]] \
  adc  [outputs_of u_reset_control.u_fifo_read_sync.stage2*] \
       [data_pins [get_cells {u_timebase.* u_sample_buffer.*}]] \
  ring [outputs_of u_reset_control.u_ring_sync.stage2*] \
       [get_ports {ring_out_*}] \
  axi  [get_ports axi_aresetn] \
       [data_pins $other_registers]]

set clear_pins [get_pins -hierarchical {*/RESET_B */SET_B}]
if {[llength $clear_pins] == 0} {
  puts "FAIL reset timing: no clear or set pin found"
  exit 1
}

# ============================================================================
# Paths through clear and set pins
# ============================================================================

set kind   [expr {$check eq "max" ? "setup" : "hold"}]
set status 0
puts [format "%-6s %-60s %-9s %s" event end slack start]
foreach {event sources ends} $events {
  if {[llength $sources] == 0 || [llength $ends] == 0} {
    puts "FAIL reset timing: event $event has no sources or no ends"
    set status 1
    continue
  }
  set paths [find_timing_paths -path_delay $check -from $sources -through $clear_pins -to $ends \
               -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "PASS reset timing %s of event %s at %s: no path through a clear or set pin to %d ends" \
            $kind $event $corner [llength $ends]]
    continue
  }
  set worst {}
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
    puts [format "%-6s %-60s %-9.3f %s" $event [get_full_name [get_property $path endpoint]] $slack \
            [get_full_name [get_property $path startpoint]]]
  }
  report_checks -path_delay $check -from $sources -through $clear_pins -to $ends \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
  if {$failing > 0} {
    puts [format "FAIL reset timing %s of event %s at %s: worst slack %.3f ns" $kind $event $corner $worst]
    set status 1
  } else {
    puts [format "PASS reset timing %s of event %s at %s: worst slack %.3f ns" $kind $event $corner $worst]
  }
}
exit $status
