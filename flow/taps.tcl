# ----------------------------------------------------------------------------
# taps.tcl    Row cuts around the macros and well taps
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $env(FLOW_DIR)/3_pins.odb

# A row piece narrower than one met4 strap pitch can miss the straps of one
# net, and pdngen would then add a strap off the grid that avoids the
# reserved tracks. Such pieces are dropped.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width [expr {$met4_strap_pitch + $met4_strap_width}]

# ============================================================================
# Tie rows at the SRAMs' far corners
# ============================================================================

# Port 1 of every SRAM is tied off on its far face and on the east face next
# to it, where the macro rows leave no cell rows. Two short rows across the
# channel east of each row macro that a neighbour or the core edge follows,
# at its far corner, hold a tie cell for
# each of those pin groups, so that no tie net runs round a macro. The rows
# span the channel outside the SRAM grids' halo, so that they cross a met4
# strap of each net.
set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set site_dbu   [$site getWidth]
set row_dbu    [$site getHeight]
set tie_rows   2
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set tap_master [$db findMaster $tap_cell]
set tap_pitch  20.0

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Macro boxes of each row, west to east
set row_macros {}
foreach {label name} $macro_instances {
  if {$label eq $band_macro} {
    continue
  }
  set inst [$block findInst $name]
  lappend row_macros [list [[$inst getBBox] xMin] $label $inst]
}
set row_macros [lsort -integer -index 0 $row_macros]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

foreach entry $row_macros {
  lassign $entry macro_x label inst
  set box [$inst getBBox]

  # Channel east of the macro, up to its neighbour or the core edge
  set channel_x1 [$core xMax]
  foreach other $row_macros {
    set other_box [[lindex $other 2] getBBox]
    if {[$other_box xMin] > [$box xMax] && [$other_box yMin] == [$box yMin] && [$other_box xMin] < $channel_x1} {
      set channel_x1 [$other_box xMin]
    }
  }
  set channel_x0 [expr {[$box xMax] + round($sram_grid_halo * $dbu)}]
  if {$channel_x1 < [$core xMax]} {
    set channel_x1 [expr {$channel_x1 - round($sram_grid_halo * $dbu)}]
  }
  # A macro that a pin zone follows has cell rows just beyond its halo,
  # where the tie cells are placed with the rest.
  if {$channel_x1 > [$box xMax] + round(2 * $macro_halo_x * $dbu)} {
    continue
  }
  set first_site [expr {($channel_x0 - [$core xMin] + $site_dbu - 1) / $site_dbu}]
  set last_site  [expr {($channel_x1 - [$core xMin]) / $site_dbu}]
  set x0         [expr {[$core xMin] + $first_site * $site_dbu}]
  set sites      [expr {$last_site - $first_site}]

  # The rows stand one row in from the core edge
  if {[$inst getOrient] eq "MX"} {
    set far_y [$box yMin]
    set ys    [list [expr {$far_y + $row_dbu}] [expr {$far_y + 2 * $row_dbu}]]
  } else {
    set far_y [$box yMax]
    set ys    [list [expr {$far_y - 2 * $row_dbu}] [expr {$far_y - 3 * $row_dbu}]]
  }

  set occupied {}
  foreach y $ys {
    set orient [dict get $row_orient $y]
    odb::dbRow_create $block tie_row_${label}_$y $site $x0 $y $orient HORIZONTAL $sites $site_dbu
    set tap_width [$tap_master getWidth]
    set tap_xs    [list $x0 [expr {$x0 + ($sites * $site_dbu - $tap_width)}]]
    for {set x [expr {$x0 + round($tap_pitch * $dbu) / $site_dbu * $site_dbu}]} {$x < $x0 + $sites * $site_dbu - round($tap_pitch * $dbu) / 2} {incr x [expr {round($tap_pitch * $dbu) / $site_dbu * $site_dbu}]} {
      lappend tap_xs $x
    }
    foreach x $tap_xs {
      set tap [odb::dbInst_create $block $tap_master tie_tap_${label}_${y}_$x]
      place_fixed $tap $x $y $orient
      dict lappend occupied $y [list $x [expr {$x + $tap_width}]]
    }
  }

  # Port 1 pins on the far face, and csb1 on the east face near it
  set height [[$inst getMaster] getHeight]
  set groups {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr1|clk1|csb1)} $pin]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set near [expr {abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $far_y) < $height / 8}]
    if {!$near} {
      continue
    }
    set level [expr {$pin eq "csb1" ? "HI" : "LO"}]
    dict lappend groups $level $iterm
  }

  # One tie cell for each level in the row nearest the far face. The tie
  # cells abut the first tap, because a cell's nwell is tied to VPWR only
  # through a tap in the same well, and the blocked sites of the row get no
  # fill to join separate wells. A gap of a few sites would also bring two
  # wells closer than their 1.27 um spacing.
  set x [expr {$x0 + [$tap_master getWidth]}]
  foreach level {LO HI} {
    if {![dict exists $groups $level]} {
      continue
    }
    set tie [odb::dbInst_create $block $tie_master tie_cell_${label}_[string tolower $level]]
    place_fixed $tie $x [lindex $ys 0] [dict get $row_orient [lindex $ys 0]]
    set net [odb::dbNet_create $block tie_${label}_[string tolower $level]]
    [$tie findITerm $level] connect $net
    foreach iterm [dict get $groups $level] {
      $iterm disconnect
      $iterm connect $net
    }
    dict lappend occupied [lindex $ys 0] [list $x [expr {$x + [$tie_master getWidth]}]]
    set x [expr {$x + [$tie_master getWidth]}]
  }

  # The free sites of the tie rows are blocked, so that no repair buffer
  # is legalized into the channel.
  foreach y $ys {
    set free_x $x0
    foreach span [lsort -integer -index 0 [dict get $occupied $y]] {
      lassign $span used_x0 used_x1
      if {$used_x0 > $free_x} {
        odb::dbBlockage_create $block $free_x $y $used_x0 [expr {$y + $row_dbu}]
      }
      set free_x [expr {max($free_x, $used_x1)}]
    }
  }
}

write_db  $env(FLOW_DIR)/4_taps.odb
write_def $env(FLOW_DIR)/4_taps.def
