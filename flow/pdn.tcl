# ----------------------------------------------------------------------------
# pdn.tcl    Power grid and reserved met4 tracks
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $env(FLOW_DIR)/4_taps.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VPWR -pin_pattern {^VPWR$}  -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$}  -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ============================================================================
# Core grid
# ============================================================================

# met4 straps sit midway between two reserved tracks, and both nets repeat
# at a multiple of the reserved pitch, so no strap ever comes near one. Note
# that pdngen takes the offset to the strap's centre.
set strap_center [expr {$reserved_offset + $reserved_pitch / 2.0}]
while {$strap_center - $met4_strap_width / 2.0 < $core_x0 + 1.0} {
  set strap_center [expr {$strap_center + $reserved_pitch}]
}
set met4_offset  [expr {$strap_center - $core_x0}]
set met4_spacing [expr {$met4_strap_pitch / 2.0 - $met4_strap_width}]
set met5_spacing [expr {$met5_strap_pitch / 2.0 - $met5_strap_width}]

define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width \
  -pitch $met4_strap_pitch -spacing $met4_spacing -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width \
  -pitch $met5_strap_pitch -spacing $met5_spacing -offset [expr {$met5_strap_pitch / 4.0}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ============================================================================
# SRAM connections
# ============================================================================

# The met5 straps that cross an SRAM drop onto its vccd1 and vssd1 rings.
define_pdn_grid -macro -name sram -cells {sky130_sram_.*} -halo $sram_grid_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ============================================================================
# Reserved met4 tracks
# ============================================================================

# Each reserved track is obstructed over the whole die except across a macro
# that stands on it. A macro face keeps a window of the stub length at every
# connected met4 pin (port 0 or a port 1 tie-off) that comes within the
# clearance of the track, because the via to met3 cannot go inside the pin.
# A window of the met4 spacing alone, at a pin whose centre lies just
# outside the pin margin, left the router no legal way out of the pin when
# its load stood straight below (dout0[29] of the combiner buffer).
# The obstructions come after the grid, because pdngen drops every strap
# near a met4 obstruction even where the spacing is met.
set tech          [[ord::get_db] getTech]
set die           [$block getDieArea]
set die_x1        [expr {[$die xMax] / double($dbu)}]
set layer         [$tech findLayer $reserved_layer]
set half_width    [expr {round($reserved_width / 2.0 * $dbu)}]
set clearance_dbu [expr {round($reserved_clearance * $dbu)}]
set stub_dbu      [expr {round($stub_length * $dbu)}]

# Connected face pins: x range and face of each
set macros {}
foreach {label name} $macro_instances {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set face_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer pin_box
      if {[$pin_layer getName] ne $reserved_layer} {
        continue
      }
      if {[$pin_box yMin] == [$box yMin]} {
        lappend face_pins [list [$pin_box xMin] [$pin_box xMax] south]
      } elseif {[$pin_box yMax] == [$box yMax]} {
        lappend face_pins [list [$pin_box xMin] [$pin_box xMax] north]
      }
    }
  }
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $face_pins]
}

set tracks  0
set windows 0
for {set index 0} {$reserved_offset + $index * $reserved_pitch < $die_x1} {incr index} {
  set track_dbu [expr {round(($reserved_offset + $index * $reserved_pitch) * $dbu)}]
  set open {}
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1 face_pins
    if {$track_dbu < $mx0 || $track_dbu > $mx1} {
      continue
    }
    set south_depth 0
    set north_depth 0
    foreach pin $face_pins {
      lassign $pin px0 px1 face
      if {$px0 >= $track_dbu + $clearance_dbu || $px1 <= $track_dbu - $clearance_dbu} {
        continue
      }
      set depth $stub_dbu
      if {$face eq "south"} {
        set south_depth [expr {max($south_depth, $depth)}]
      } else {
        set north_depth [expr {max($north_depth, $depth)}]
      }
    }
    foreach depth [list $south_depth $north_depth] {
      if {$depth > 0} {
        incr windows
      }
    }
    set open_y0 [expr {$my0 - $south_depth}]
    set open_y1 [expr {$my1 + $north_depth}]
    lappend open [list $open_y0 $open_y1]
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $open] {
    lassign $span open_y0 open_y1
    if {$open_y0 > $y} {
      odb::dbObstruction_create $block $layer \
        [expr {$track_dbu - $half_width}] $y [expr {$track_dbu + $half_width}] $open_y0
    }
    set y [expr {max($y, $open_y1)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $layer \
      [expr {$track_dbu - $half_width}] $y [expr {$track_dbu + $half_width}] [$die yMax]
  }
  incr tracks
}
puts "Reserved $tracks met4 tracks, $windows pin-access windows at macro faces"

write_db  $env(FLOW_DIR)/5_pdn.odb
write_def $env(FLOW_DIR)/5_pdn.def
