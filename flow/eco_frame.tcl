# ----------------------------------------------------------------------------
# eco_frame.tcl    Functional ECO of the frame position on the routed layout
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ============================================================================
# Corners and database
# ============================================================================

set platform_dir $env(PLATFORM_DIR)
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_cells   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners      {ss_100C_1v60 ff_n40C_1v95}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $env(MACRO_VIEWS)/$cell.lib
  }
}

read_db $env(ECO_START)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_dont_use $flow_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

set report_dir $env(FLOW_DIR)/reports
file mkdir $report_dir

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Patch
# ============================================================================

# Each line of the patch names a register or cell, its master and its pin
# connections, as scripts/eco_cones.py wrote them from the patched netlist.
# Brackets in the names are escaped, as the netlist reader stores them, so
# that the parasitics and power readers find the new registers.
set removed_registers {}
set patch_registers   {}
set patch_cells       {}
set handle [open $env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  set kind   [lindex $fields 0]
  set name   [string map {[ \\[ ] \\]} [lindex $fields 1]]
  set master [lindex $fields 2]
  set pins   {}
  foreach field [lrange $fields 3 end] {
    regexp {^([^=]+)=(.*)$} $field -> pin reference
    lappend pins $pin $reference
  }
  switch $kind {
    removed { lappend removed_registers $name }
    changed { lappend patch_registers changed $name $master $pins }
    added   { lappend patch_registers added $name $master $pins }
    cell    { lappend patch_cells $name $master $pins }
    default { error "unknown patch line: $line" }
  }
}
close $handle
puts "Patch: [expr {[llength $patch_registers] / 4}] registers, [expr {[llength $patch_cells] / 3}] cells,\
      [llength $removed_registers] registers removed"

set masters_before   {}
set locations_before {}
foreach inst [$block getInsts] {
  dict set masters_before   [$inst getName] [[$inst getMaster] getName]
  dict set locations_before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

set dead_nets     {}
set touched_names {}

# ============================================================================
# New cells
# ============================================================================

# New flops take the scan twin of their master, as every flop of the
# layout does.
proc scan_master {master} {
  if {[regsub {__df} $master {__sdf} twin]} {
    return $twin
  }
  return $master
}

set new_insts      {}
set new_inst_names {}
foreach {kind name master pins} $patch_registers {
  if {$kind eq "added"} {
    set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] $name]
    if {$inst eq "NULL"} {
      error "cannot create register $name"
    }
    lappend new_insts $inst
    lappend new_inst_names $name
  }
}
foreach {name master pins} $patch_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create cell $name ($master)"
  }
  lappend new_insts $inst
  lappend new_inst_names $name
}

# Nets of the patch
# Brackets in a net name are escaped, as the netlist reader stores them.
# Unescaped, the DEF took a net of two indices (next_position[3][12]) for a
# bit of a bus, and a reader of the layout found 69 pins undriven and 55
# registers unequal to the synthesized netlist.
proc patch_net {block name} {
  set name [string map {[ \\[ ] \\]} $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Layout instances that a reference names, for the placement
proc reference_insts {block reference} {
  set insts {}
  if {[lindex $reference 0] eq "pins"} {
    foreach {name pin} [lrange $reference 1 end] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

# ============================================================================
# Placement beside the logic they join
# ============================================================================

# Every new cell starts at the centre of the layout cells that its pins
# reach, and cells that reach only other new cells take the centre of those,
# repeated until the positions settle. The legalizer then moves only them.
set anchors {}
set net_members {}
foreach {kind name master pins} $patch_registers {
  foreach {pin reference} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    foreach inst [reference_insts $block $reference] {
      dict lappend anchors $name [$inst getLocation]
    }
    if {[lindex $reference 0] eq "net"} {
      dict lappend net_members [lindex $reference 1] $name
    }
  }
}
foreach {name master pins} $patch_cells {
  foreach {pin reference} $pins {
    foreach inst [reference_insts $block $reference] {
      dict lappend anchors $name [$inst getLocation]
    }
    if {[lindex $reference 0] eq "net"} {
      dict lappend net_members [lindex $reference 1] $name
    }
  }
}
set neighbours {}
dict for {net members} $net_members {
  foreach member $members {
    foreach other $members {
      if {$other ne $member} {
        dict lappend neighbours $member $other
      }
    }
  }
}

set positions {}
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name points} $anchors {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  dict set positions $name [list $x $y]
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

set placement_rounds 20
for {set round 0} {$round < $placement_rounds} {incr round} {
  set next_positions $positions
  dict for {name others} $neighbours {
    if {[dict exists $anchors $name]} {
      continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach other $others {
      if {[dict exists $positions $other]} {
        lassign [dict get $positions $other] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next_positions $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  set positions $next_positions
}

foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $positions $name]} {
    lassign [dict get $positions $name] x y
  } else {
    lassign $centre x y
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Every other placed cell is locked, so that the legalizer moves only the
# new ones.
set locked_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}

# Centres alone heap the new cells over logic that is already dense, and
# the router then found no free tracks there (10,262 violations). The
# placer spreads them with every other cell fixed, and two sites on each
# side of every new cell keep their pins apart. With one site and a density
# of 0.65 the router left 16 faults beside the changed registers after
# three calls.
source flow/padding.tcl
set eco_padding_sites 2
set eco_density       0.60
set_placement_padding -instances [get_cells $new_inst_names] -left $eco_padding_sites -right $eco_padding_sites
global_placement -incremental -density $eco_density -skip_routability

# ============================================================================
# Clock leaves of the new flops
# ============================================================================

# The new flops more than double the load of their gated tree, whose five
# leaves carry 79 flops, and on its nearest leaves their clock transition
# reached 2.31 ns. They are split into groups of at most 14 flops and 150 um
# (half the perimeter of the group's box) by halving the longer side of
# their box, and each group gets a leaf buffer of the tree's own kind. The
# span limit is there because the flops lie far apart, and a leaf of 12 of
# them carried 171 fF and 0.45 ns of transition at ss. The changed registers
# join them. The leaves are grouped again under branch buffers, and these
# under a root buffer, all of their own, so the new flops stand at the
# depth of the old ones. Hung on an old branch, the leaves loaded it to
# 0.53 ns of transition and clocked the new flops 1.3 ns after the old ones.
set leaf_sinks    14
set leaf_span     [expr {150 * $dbu}]
set leaf_master   sky130_fd_sc_hd__clkbuf_8
set branch_leaves 8
set branch_span   [expr {300 * $dbu}]
set branch_master sky130_fd_sc_hd__clkbuf_16

proc split_groups {insts size span} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $insts] <= 1 || ([llength $insts] <= $size && $width + $height <= $span)} {
    return [list $insts]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_groups [lrange $sorted $half end] $size $span]]
}

proc compare_axis {axis a b} {
  return [expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}]
}

# Buffer of the given master at the centre of a group of cells
proc buffer_at_centre {block master name group} {
  set x 0
  set y 0
  foreach inst $group {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set added_flops {}
set clock_peers {}
foreach {kind name master pins} $patch_registers {
  if {$kind ne "added"} {
    continue
  }
  lappend added_flops [$block findInst $name]
  foreach {pin reference} $pins {
    if {$pin eq "CLK"} {
      dict set clock_peers $name [lrange $reference 1 end]
    }
  }
}

# The changed registers move to the new leaves too, so that the paths
# between them and the new flops see no skew between trees.
set clocked_flops $added_flops
foreach {kind name master pins} $patch_registers {
  if {$kind eq "changed"} {
    lappend clocked_flops [$block findInst $name]
  }
}

# The old root buffer of the gated tree is found from the leaves of the old
# flops on the same clock. The new root and branch nets take the trunk rule
# of the tree, and the leaf nets, like the old ones, none.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {[string match "*__clkbuf_*" [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return NULL
}

set root_votes {}
dict for {name peers} $clock_peers {
  foreach {peer_name peer_pin} $peers {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL" || [$peer findITerm SCD] eq "NULL" || [lsearch -exact $new_insts $peer] >= 0} {
      continue
    }
    set leaf_driver [clock_driver [[$peer findITerm CLK] getNet]]
    if {$leaf_driver eq "NULL"} {
      continue
    }
    set branch_driver [clock_driver [[$leaf_driver findITerm A] getNet]]
    if {$branch_driver ne "NULL"} {
      dict incr root_votes [[$branch_driver findITerm A] getNet]
    }
  }
}
if {![dict size $root_votes]} {
  error "no branch of the gated tree above the new flops"
}
set root_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_votes] 0]
set root_driver [clock_driver $root_net]
puts "ECO clock root net [$root_net getName] ([dict size $root_votes] candidates)"

set gate_net [[$root_driver findITerm A] getNet]
lassign [$root_driver getLocation] root_x root_y

set leaf_buffers {}
set leaf_index 0
foreach group [split_groups $clocked_flops $leaf_sinks $leaf_span] {
  set buffer [buffer_at_centre $block [$db findMaster $leaf_master] eco_clock_leaf_$leaf_index $group]
  lappend new_insts $buffer
  lappend new_inst_names [$buffer getName]
  lappend leaf_buffers $buffer $group
  incr leaf_index
}

set branch_buffers {}
set branch_index 0
# A branch buffer stands halfway between the root buffers and its leaves,
# which keeps the root net short. At the centre of its leaves the root net
# reached 0.51 ns of transition at ss.
foreach group [split_groups [dict keys $leaf_buffers] $branch_leaves $branch_span] {
  set buffer [buffer_at_centre $block [$db findMaster $branch_master] eco_clock_branch_$branch_index $group]
  lassign [$buffer getLocation] x y
  $buffer setLocation [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}]
  lappend new_insts $buffer
  lappend new_inst_names [$buffer getName]
  lappend branch_buffers $buffer $group
  incr branch_index
}

# The new branches hang on root buffers of their own beside the old one,
# at most five branches to a root. On the old
# root net they took its transition to 0.28 ns at ss, over the SDC's
# 0.25 ns, for the old leaves too, and ten on one new root reached 0.33 ns.
set root_branches 5
set root_buffers  {}
set root_index    0
foreach group [split_groups [dict keys $branch_buffers] $root_branches [expr {10000 * $dbu}]] {
  set buffer [odb::dbInst_create $block [$root_driver getMaster] eco_clock_root_$root_index]
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend new_inst_names [$buffer getName]
  lappend root_buffers $buffer $group
  incr root_index
}

# The new roots hang on one feed buffer beside the old root, so that the
# clock gate drives two buffers, as it drove one before the ECO. With the
# roots on its output that net reached 0.265 ns of transition at ss, over
# the SDC's 0.25 ns.
set feed_master sky130_fd_sc_hd__clkbuf_8
set feed_buffer [odb::dbInst_create $block [$db findMaster $feed_master] eco_clock_feed]
$feed_buffer setLocation $root_x $root_y
$feed_buffer setPlacementStatus PLACED
lappend new_insts $feed_buffer
lappend new_inst_names [$feed_buffer getName]

detailed_placement

foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Connections
# ============================================================================

# A pin that the layout already drives joins the copy of the net nearest to
# the new cell: the driver's output, or the net at one of the unchanged
# pins that carry it. A clock pin so joins the nearest leaf of its tree.
proc distance {inst_a inst_b} {
  set box_a [$inst_a getBBox]
  set box_b [$inst_b getBBox]
  return [expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}]
}

proc reference_net {block inst reference} {
  switch [lindex $reference 0] {
    net {
      return [patch_net $block [lindex $reference 1]]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
    pins {
      set best_net  NULL
      set best_span 0
      foreach {name pin} [lrange $reference 1 end] {
        set candidate [$block findInst $name]
        if {$candidate eq "NULL"} {
          continue
        }
        set term [$candidate findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
          continue
        }
        set span [distance $inst $candidate]
        if {$best_net eq "NULL" || $span < $best_span} {
          set best_net  [$term getNet]
          set best_span $span
        }
      }
      if {$best_net eq "NULL"} {
        error "no layout net for [$inst getName]: $reference"
      }
      return $best_net
    }
  }
  error "unknown reference $reference"
}

set touched_nets {}
proc connect_pin {block inst pin reference} {
  global touched_nets
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [reference_net $block $inst $reference]
  $term connect $net
  dict set touched_nets [$net getName] $net
}

foreach {name master pins} $patch_cells {
  set inst [$block findInst $name]
  foreach {pin reference} $pins {
    connect_pin $block $inst $pin $reference
  }
}

set changed_registers {}
foreach {kind name master pins} $patch_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the layout"
  }
  foreach {pin reference} $pins {
    if {$kind eq "added" && $pin eq "CLK"} {
      continue
    }
    if {$kind eq "changed"} {
      set old_net [[$inst findITerm $pin] getNet]
      [$inst findITerm $pin] disconnect
      lappend dead_nets [$old_net getName]
    }
    connect_pin $block $inst $pin $reference
  }
  if {$kind eq "changed"} {
    lappend changed_registers $inst
  }
}

[$feed_buffer findITerm A] connect $gate_net
set feed_net [odb::dbNet_create $block eco_clock_feed_net]
$feed_net setSigType CLOCK
[$feed_buffer findITerm X] connect $feed_net

set branch_nets [list [$feed_net getName]]
dict set touched_nets [$gate_net getName] $gate_net
dict set touched_nets [$feed_net getName] $feed_net
foreach {buffer branches} $root_buffers {
  [$buffer findITerm A] connect $feed_net
  set root_net [odb::dbNet_create $block [$buffer getName]_net]
  $root_net setSigType CLOCK
  [$buffer findITerm X] connect $root_net
  lappend branch_nets [$root_net getName]
  dict set touched_nets [$root_net getName] $root_net
  foreach branch $branches {
    [$branch findITerm A] connect $root_net
  }
}

foreach {buffer leaves} $branch_buffers {
  set branch_net [odb::dbNet_create $block [$buffer getName]_net]
  $branch_net setSigType CLOCK
  [$buffer findITerm X] connect $branch_net
  lappend branch_nets [$branch_net getName]
  dict set touched_nets [$branch_net getName] $branch_net
  foreach leaf $leaves {
    [$leaf findITerm A] connect $branch_net
  }
}

foreach {buffer group} $leaf_buffers {
  set leaf_net [odb::dbNet_create $block [$buffer getName]_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm X] connect $leaf_net
  foreach inst $group {
    set clock_pin [$inst findITerm CLK]
    set old_net   [$clock_pin getNet]
    if {$old_net ne "NULL"} {
      $clock_pin disconnect
      dict set touched_nets [$old_net getName] $old_net
    }
    $clock_pin connect $leaf_net
  }
  dict set touched_nets [$leaf_net getName] $leaf_net
}
foreach name $branch_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "ECO clock roots added: [expr {[llength $root_buffers] / 2}], branches: [expr {[llength $branch_buffers] / 2}], leaves: [expr {[llength $leaf_buffers] / 2}]"

# ============================================================================
# Scan chains
# ============================================================================

# The new flops of each leaf join a chain as one segment, in the order of a
# walk to the nearest next flop, just ahead of the nearest scan flop on the
# same gated clock, with that flop's scan enable. A changed register, which
# hangs on a new leaf too, is taken before an old flop. Each new flop
# inserted alone ahead of an old one made a hop from an early leaf to a
# late one, and hold repair then added 267 buffers.
set added_names {}
foreach {kind name master pins} $patch_registers {
  if {$kind eq "added"} {
    dict set added_names $name 1
  }
}
set changed_names {}
foreach inst $changed_registers {
  dict set changed_names [$inst getName] 1
}

set chained 0
foreach {buffer group} $leaf_buffers {
  set pending {}
  foreach inst $group {
    if {[dict exists $added_names [$inst getName]]} {
      lappend pending $inst
    }
  }
  if {![llength $pending]} {
    continue
  }

  set best NULL
  set best_span 0
  set best_rank 0
  foreach {peer_name peer_pin} [dict get $clock_peers [[lindex $pending 0] getName]] {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL" || [$peer findITerm SCD] eq "NULL" || [dict exists $added_names [$peer getName]]} {
      continue
    }
    set rank [expr {[dict exists $changed_names [$peer getName]] ? 0 : 1}]
    set span [distance [lindex $pending 0] $peer]
    if {$best eq "NULL" || $rank < $best_rank || ($rank == $best_rank && $span < $best_span)} {
      set best $peer
      set best_span $span
      set best_rank $rank
    }
  }
  if {$best eq "NULL"} {
    error "no scan flop on the clock of [[lindex $pending 0] getName]"
  }

  set segment {}
  set last $best
  while {[llength $pending]} {
    set next_index 0
    set next_span  -1
    for {set index 0} {$index < [llength $pending]} {incr index} {
      set span [distance $last [lindex $pending $index]]
      if {$next_span < 0 || $span < $next_span} {
        set next_index $index
        set next_span  $span
      }
    }
    set last [lindex $pending $next_index]
    lappend segment $last
    set pending [lreplace $pending $next_index $next_index]
  }

  set scan_in_net [[$best findITerm SCD] getNet]
  set enable_net  [[$best findITerm SCE] getNet]
  [$best findITerm SCD] disconnect
  dict set touched_nets [$scan_in_net getName] $scan_in_net
  dict set touched_nets [$enable_net getName] $enable_net
  foreach inst $segment {
    [$inst findITerm SCD] connect $scan_in_net
    [$inst findITerm SCE] connect $enable_net
    set scan_in_net [[$inst findITerm Q] getNet]
    dict set touched_nets [$scan_in_net getName] $scan_in_net
    incr chained
  }
  [$best findITerm SCD] connect $scan_in_net
}
puts "ECO flops added to scan chains: $chained"

# ============================================================================
# Dead logic
# ============================================================================

# Cells of the old cones that nothing reads any more are removed, back to
# the registers, ports and macros that remain.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match "*__sdf*" [$master getName]] && ![string match "*__df*" [$master getName]] &&
                ![string match "*clkp*" [$master getName]] && ![string match "*tap*" [$master getName]]}]
}

proc sweep {block dead_nets} {
  global touched_names
  set removed_names {}
  while {[llength $dead_nets]} {
    set net_name  [lindex $dead_nets end]
    set dead_nets [lrange $dead_nets 0 end-1]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      # A net that lost a load keeps its driver but needs a new route
      lappend touched_names $net_name
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    if {![is_logic $driver]} {
      continue
    }
    set other_output_used 0
    foreach term [$driver getITerms] {
      set output_net [$term getNet]
      if {[$term isOutputSignal] && $output_net ne "NULL" && [$output_net getName] ne $net_name} {
        foreach other [$output_net getITerms] {
          if {![$other isOutputSignal]} {
            set other_output_used 1
          }
        }
      }
    }
    if {$other_output_used} {
      continue
    }
    set input_names {}
    foreach term [$driver getITerms] {
      set input_net [$term getNet]
      if {$input_net ne "NULL" && ![$term isOutputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
        lappend input_names [$input_net getName]
      }
    }
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend dead_nets {*}$input_names
  }
  return $removed_names
}

set removed_names [sweep $block $dead_nets]

# A register that nothing reads any more leaves its chain once its old
# loads have gone, and the next flop takes its scan input. The data inputs
# of all of them go first, since they can feed one another.
set dead_nets {}
foreach name $removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the layout"
  }
  foreach pin {D RESET_B SET_B} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend dead_nets [[$term getNet] getName]
      $term disconnect
    }
  }
}
lappend removed_names {*}[sweep $block $dead_nets]

# The chain can pass hold buffers between a flop and the next scan input
proc scan_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set load [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
      lappend loads $term
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$load getMaster] getName]]} {
      global scan_buffer_nets
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend scan_buffer_nets [[$output getNet] getName]
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    } else {
      error "[[$term getInst] getName] reads [$net getName] outside the scan chain"
    }
  }
  return $loads
}

# The hold buffers between a removed flop and the next scan input then
# drive nothing and go too.
set dead_nets        {}
set scan_buffer_nets {}
foreach name $removed_registers {
  set inst [$block findInst $name]
  set scan_in_net [[$inst findITerm SCD] getNet]
  set output_net  [[$inst findITerm Q] getNet]
  foreach term [scan_loads $output_net] {
    $term disconnect
    $term connect $scan_in_net
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend dead_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend touched_names [$scan_in_net getName]
}
lappend dead_nets {*}$scan_buffer_nets

lappend removed_names {*}[sweep $block $dead_nets]
set removed_cells [llength $removed_names]

foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched_nets $name $net
  }
}
puts "ECO cells removed as dead logic: $removed_cells"

global_connect

# ============================================================================
# Repair of the new logic
# ============================================================================

# The patch comes with the drive strengths that synthesis gave it for short
# wires, and placed beside its scattered anchors it missed setup by 12 ns.
# Its cells and nets are repaired before routing, with placement
# parasitics, while every other cell and net of the layout is left as
# routed. The release's repair stage then works on the routed result.
set new_names_before_repair {}
foreach name $new_inst_names {
  if {[$block findInst $name] ne "NULL"} {
    dict set new_names_before_repair $name 1
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names_before_repair [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets $name] || [$net isDoNotTouch]} {
    continue
  }
  set new_pin 0
  foreach term [$net getITerms] {
    if {[dict exists $new_names_before_repair [[$term getInst] getName]]} {
      set new_pin 1
      break
    }
  }
  if {!$new_pin} {
    $net setDoNotTouch 1
    lappend held_nets $name
  }
}

# The SRAM data, select and write-enable inputs are repaired here too, to
# the 0.2 ns aim of the ECO's SRAM views, with the nets that drive them and
# their drivers free. With that and hold left to the release's repair
# stage, it added 933 buffers, and its route kept one short.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal] ||
        ![regexp {^(din0|csb0|web0|addr0)} [[$term getMTerm] getName]]} {
      continue
    }
    $net setDoNotTouch 0
    dict set touched_nets [$net getName] $net
    foreach driver_term [$net getITerms] {
      if {[$driver_term isOutputSignal]} {
        [$driver_term getInst] setDoNotTouch 0
      }
    }
  }
}

estimate_parasitics -placement
report_worst_slack -max > $report_dir/eco_frame_placed.rpt
report_worst_slack -min >> $report_dir/eco_frame_placed.rpt
set repair_setup_margin 0.1
set repair_hold_margin  0.05
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
report_worst_slack -max >> $report_dir/eco_frame_placed.rpt
report_worst_slack -min >> $report_dir/eco_frame_placed.rpt

foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# Repair buffers, restructured cells and resized cells are legalized with
# the same padding as the patch, every other cell locked. Without it the
# repair's cells packed around the changed registers, and the router left
# 9 faults there after 51 rounds and more after a further call.
set locked_insts {}
set repaired_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $locations_before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_insts [$inst getName]
    }
  } elseif {![string match "*clkbuf*" [[$inst getMaster] getName]]} {
    lappend repaired_insts [$inst getName]
  }
}
source flow/padding.tcl
set_placement_padding -instances [get_cells $repaired_insts] -left $eco_padding_sites -right $eco_padding_sites
detailed_placement
foreach name $locked_insts {
  [$block findInst $name] setPlacementStatus PLACED
}

# Every net of a cell that is new, new since repair or resized by it is
# routed again.
foreach inst [$block getInsts] {
  if {[dict exists $locations_before [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}

# ============================================================================
# Records
# ============================================================================

# New cells whose outputs only fed nets that the layout already carries
# were swept as dead, and are neither added nor removed.
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $locations_before [$inst getName]]} {
    lappend new_names [$inst getName]
  }
}
set swept_new 0
foreach name $new_inst_names {
  if {[$block findInst $name] eq "NULL"} {
    incr swept_new
  }
}
set old_removed {}
foreach name $removed_names {
  if {[lsearch -exact $new_inst_names $name] < 0} {
    lappend old_removed $name
  }
}
set eco_list [open $env(FLOW_DIR)/eco_changes.txt w]
foreach name $new_names {
  puts $eco_list "added   $name [[[$block findInst $name] getMaster] getName]"
}
foreach inst $changed_registers {
  puts $eco_list "changed [$inst getName]"
}
foreach name $removed_registers {
  puts $eco_list "removed $name"
}
foreach name $old_removed {
  puts $eco_list "removed $name"
}
set moved_insts 0
dict for {name location} $locations_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $location ne [$inst getLocation]} {
    incr moved_insts
  }
}
puts "ECO cells added [llength $new_names] ($swept_new copied cells were not needed),\
      removed [expr {[llength $old_removed] + [llength $removed_registers]}], moved $moved_insts"

# ============================================================================
# Routing of the touched nets
# ============================================================================

dict for {name net} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $eco_list "net     $name"
  }
}
close $eco_list
puts "ECO nets rerouted: [dict size $touched_nets]"

global_route -end_incremental

source flow/eco_route.tcl
route_until_clean $report_dir/eco_frame_drc.rpt

filler_placement sky130_fd_sc_hd__fill_*
global_connect

drt::check_drc -output_file $report_dir/eco_frame_check_drc.rpt

write_db  $env(FLOW_DIR)/12_route.odb
write_def $env(FLOW_DIR)/12_route.def
