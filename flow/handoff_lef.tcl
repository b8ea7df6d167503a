# ----------------------------------------------------------------------------
# handoff_lef.tcl    LEF abstract and reserved track notes
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_db $env(HANDOFF_LAYOUT)/final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect_text {x0 y0 x1 y1} {
  global die_x0 die_y0
  return "RECT [um [expr {$x0 - $die_x0}]] [um [expr {$y0 - $die_y0}]] [um [expr {$x1 - $die_x0}]] [um [expr {$y1 - $die_y0}]] ;"
}

# ============================================================================
# Reserved met4 tracks
# ============================================================================

# As in the rule report: a track's band is half a wire plus the met4 spacing
# each side of its centre, and an SRAM blocks every track whose band it
# enters, over its outline and the stub length beyond each face.
set reserved_layer_obj [$tech findLayer $reserved_layer]
set half_band  [expr {[$reserved_layer_obj getWidth] / 2 + [$reserved_layer_obj getSpacing]}]
set offset_dbu [expr {round($reserved_offset * $dbu)}]
set pitch_dbu  [expr {round($reserved_pitch * $dbu)}]
set stub_dbu   [expr {round($stub_length * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Clear y spans of one track, from die edge to die edge less the blocked ones
proc clear_spans {center} {
  global macro_boxes half_band stub_dbu die_y0 die_y1
  set blocked {}
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $center + $half_band && $x1 > $center - $half_band} {
      lappend blocked [list [expr {max($die_y0, $y0 - $stub_dbu)}] [expr {min($die_y1, $y1 + $stub_dbu)}]]
    }
  }
  set spans {}
  set low $die_y0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span y0 y1
    if {$y0 > $low} {
      lappend spans [list $low $y0]
    }
    set low [expr {max($low, $y1)}]
  }
  if {$low < $die_y1} {
    lappend spans [list $low $die_y1]
  }
  return $spans
}

set track_spans {}
for {set track 0} {$die_x0 + $offset_dbu + $track * $pitch_dbu < $die_x1} {incr track} {
  set center [expr {$die_x0 + $offset_dbu + $track * $pitch_dbu}]
  lappend track_spans [list $track $center [clear_spans $center]]
}

# ============================================================================
# Obstructions
# ============================================================================

# Die less a set of openings, as rectangles: each slab between two opening
# edges in x is covered where no opening lies.
proc subtract_openings {openings} {
  global die_x0 die_y0 die_x1 die_y1
  set xs [list $die_x0 $die_x1]
  foreach box $openings {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    set covered {}
    foreach box $openings {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend covered [list $by0 $by1]
      }
    }
    set low $die_y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $low} {
        lappend rects [list $x0 $low $x1 $y0]
      }
      set low [expr {max($low, $y1)}]
    }
    if {$low < $die_y1} {
      lappend rects [list $x0 $low $x1 $die_y1]
    }
  }
  return $rects
}

set obstruction_layers {li1 met1 met2 met3 met4}
set openings {}
foreach layer $obstruction_layers {
  dict set openings $layer {}
}

# Each signal pin stays open over its own shape. The wire that lands on a
# pin is wider than the pin in places, so the obstructions abut the pin
# and cover that metal.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[dict exists $openings $name]} {
        dict lappend openings $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Reserved tracks stay open over their clear spans
foreach entry $track_spans {
  lassign $entry track center spans
  foreach span $spans {
    dict lappend openings $reserved_layer [list [expr {$center - $half_band}] [lindex $span 0] \
                                               [expr {$center + $half_band}] [lindex $span 1]]
  }
}

# ============================================================================
# LEF
# ============================================================================

set lef_file $env(HANDOFF_LEF)
set lef [open $lef_file w]
puts $lef "# Generated by flow/handoff_lef.tcl from the routed database of [$block getName]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [um [expr {$die_x1 - $die_x0}]] BY [um [expr {$die_y1 - $die_y0}]] ;"

# Pins by edge (west, south, east, north), then along the edge
proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  set gaps [list [expr {[$box xMin] - $die_x0}] [expr {[$box yMin] - $die_y0}] \
                 [expr {$die_x1 - [$box xMax]}] [expr {$die_y1 - [$box yMax]}]]
  set least [tcl::mathfunc::min {*}$gaps]
  set edge  [lsearch $gaps $least]
  set along [expr {$edge % 2 ? [$box xMin] : [$box yMin]}]
  return [list $edge $along]
}

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
  } else {
    lassign [pin_edge $bterm] edge along
    lappend signal_pins [list $edge $along $bterm]
  }
}
set signal_pins [lsort -integer -index 1 $signal_pins]
set signal_pins [lsort -integer -index 0 $signal_pins]

# The database marks no port as a clock, so the clocks of the scan chains
# are named here.
set clock_ports [lsort -unique [dict values $scan_chains]]

proc write_pin {lef bterm} {
  global clock_ports
  set use [$bterm getSigType]
  if {[$bterm getName] in $clock_ports} {
    set use CLOCK
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    set by_layer {}
    foreach box [$bpin getBoxes] {
      dict lappend by_layer [[$box getTechLayer] getName] [rect_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {layer rects} $by_layer {
      puts $lef "      LAYER $layer ;"
      foreach rect [lsort -unique $rects] {
        puts $lef "        $rect"
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}

foreach entry $signal_pins {
  write_pin $lef [lindex $entry 2]
}
foreach bterm $supply_pins {
  write_pin $lef $bterm
}

puts $lef "  OBS"
set obstruction_count 0
foreach layer $obstruction_layers {
  puts $lef "    LAYER $layer ;"
  foreach rect [subtract_openings [dict get $openings $layer]] {
    puts $lef "      [rect_text {*}$rect]"
    incr obstruction_count
  }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ============================================================================
# Reserved track notes
# ============================================================================

# Neighbouring tracks with the same clear spans share one row
set rows {}
foreach entry $track_spans {
  lassign $entry track center spans
  set key [lmap span $spans {list [um [expr {[lindex $span 0] - $die_y0}]] [um [expr {[lindex $span 1] - $die_y0}]]}]
  if {[llength $rows] && [lindex $rows end 4] eq $key && [lindex $rows end 1] == $track - 1} {
    lset rows end 1 $track
    lset rows end 3 [um [expr {$center - $die_x0}]]
  } else {
    lappend rows [list $track $track [um [expr {$center - $die_x0}]] [um [expr {$center - $die_x0}]] $key]
  }
}

set notes [open $env(HANDOFF_TRACKS) w]
puts $notes "# Generated by flow/handoff_lef.tcl from the routed database of [$block getName]"
puts $notes "#"
puts $notes "# Reserved $reserved_layer tracks at x = $reserved_offset + ${reserved_pitch}k um from the west edge of the die."
puts $notes "# A clear span has no block metal within [um $half_band] um of the track centre, and the LEF"
puts $notes "# leaves the same band open. Tracks over an SRAM are blocked over its outline and $stub_length um"
puts $notes "# beyond each face, where pin-access stubs may stand. All figures in um."
puts $notes "#"
puts $notes [format "# %-6s %-6s %10s %10s  %s" first last x_first x_last "clear y spans"]
foreach row $rows {
  lassign $row first last x_first x_last spans
  set text [join [lmap span $spans {join $span -}] " "]
  if {$text eq ""} {
    set text none
  }
  puts $notes [format "  %-6d %-6d %10s %10s  %s" $first $last $x_first $x_last $text]
}
close $notes

puts "LEF $lef_file: [llength $signal_pins] signal pins, [llength $supply_pins] supply pins, $obstruction_count obstruction rectangles"
puts "Reserved tracks: [llength $track_spans], [llength $rows] rows in $env(HANDOFF_TRACKS)"
