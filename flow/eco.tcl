# ----------------------------------------------------------------------------
# eco.tcl    Electrical repair on the routed database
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

# A second pass reads the database of the first, where a reroute of the
# first left a net over a limit.
set eco_input  [expr {[info exists env(ECO_INPUT)] ? $env(ECO_INPUT) : "12_route"}]
set eco_output [expr {[info exists env(ECO_OUTPUT)] ? $env(ECO_OUTPUT) : "13_eco"}]
read_db $env(FLOW_DIR)/$eco_input.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_dont_use $flow_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

set report_dir $env(FLOW_DIR)/reports
set eco_dir    $env(FLOW_DIR)/eco
file mkdir $report_dir $eco_dir

# Reports of a second pass are named after its stage
set report_name [expr {$eco_output eq "13_eco" ? "eco" : $eco_output}]

# ============================================================================
# Routed parasitics
# ============================================================================

# The technology LEF gives the cuts no resistance, so the kit's values per
# cut are set before extraction, as sign-off does.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set rc_rules_dir $env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_corners {rc_rules_dir prefix} {
  foreach {corner rc_rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc_rules.calibre
    write_spef ${prefix}_$corner.spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
extract_corners $rc_rules_dir $eco_dir/$eco_input

report_worst_slack -max                                      > $report_dir/${report_name}_before.rpt
report_worst_slack -min                                     >> $report_dir/${report_name}_before.rpt
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -max_fanout   >> $report_dir/${report_name}_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${report_name}_before.rpt
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Repair with margin
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set masters_before   {}
set locations_before {}
foreach inst [$block getInsts] {
  dict set masters_before   [$inst getName] [[$inst getMaster] getName]
  dict set locations_before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# Repair leaves nets of ports under case analysis alone, but sign-off still
# checks their transition, and the scan_mode tree reached the limit at the
# far mux selects. The case is lifted for the repair and set again after.
unset_case_analysis [get_ports scan_mode]

# Sign-off's extraction read up to 3% above this stage's on the nets that
# run 6 left at the transition limit, so pins within 10% of the transition
# and load limits are repaired as well.
set slew_margin 10
set cap_margin  10
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

set_case_analysis 0 [get_ports scan_mode]

# Resizing for transition can take back delay that hold repair added before
# routing, so setup and then hold are repaired again on the routed
# parasitics, each with a small margin.
set setup_margin 0.03
set hold_margin  0.03
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair also sizes drivers down to its estimate of their routed load. A
# buf_6 made buf_2 left 0.78 ns at a combiner SRAM data pin on the routed
# wire, over the 0.75 ns limit, so no driver leaves this stage weaker.
set restored_drivers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    continue
  }
  set master_before [dict get $masters_before $name]
  set master_after  [[$inst getMaster] getName]
  if {[regexp {_(\d+)$} $master_before -> size_before] && [regexp {_(\d+)$} $master_after -> size_after] &&
      $size_after < $size_before} {
    replace_cell [get_cells $name] $master_before
    incr restored_drivers
  }
}
puts "Drivers restored after repair: $restored_drivers"

# Layout repair leaves clock nets alone, and a long routed tree wire can
# pass the SDC's clock-path limit of 0.25 ns at ss. The driver of each such
# wire is upsized by one clock buffer size, and where it is already the
# largest, a clock buffer halfway to the slow sinks takes them over.
set clock_slew_aim     0.23
set clock_buffer_sizes {1 2 4 8 16}
set clock_slew_fixes   0
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__clkbuf_*"] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {![sta::is_clock $output]} {
    continue
  }
  set slow_loads {}
  set worst [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_aim} {
      lappend slow_loads $pin
    }
  }
  if {$worst <= $clock_slew_aim} {
    continue
  }
  regexp {clkbuf_(\d+)$} [get_property $inst ref_name] -> size
  set index [lsearch -exact $clock_buffer_sizes $size]
  if {$index >= 0 && $index < [llength $clock_buffer_sizes] - 1} {
    replace_cell $inst sky130_fd_sc_hd__clkbuf_[lindex $clock_buffer_sizes [expr {$index + 1}]]
    incr clock_slew_fixes
    continue
  }
  if {![llength $slow_loads]} {
    puts "Clock buffer [get_full_name $inst] at [format %.3f $worst] ns has no larger size"
    continue
  }
  set driver [$block findInst [get_full_name $inst]]
  set driver_x [[$driver getBBox] xCenter]
  set driver_y [[$driver getBBox] yCenter]
  set load_x 0.0
  set load_y 0.0
  foreach pin $slow_loads {
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set load_x [expr {$load_x + [[$load getBBox] xCenter]}]
    set load_y [expr {$load_y + [[$load getBBox] yCenter]}]
  }
  set x [expr {($driver_x + $load_x / [llength $slow_loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y / [llength $slow_loads]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $slow_loads -location [list $x $y] \
    -buffer_name clock_slew -net_name clock_slew
  incr clock_slew_fixes
}
puts "Clock nets repaired for slew: $clock_slew_fixes"

# Repair also moves cells along late paths, and a moved cell that stayed
# locked kept no padding (an o22ai_1 and an o211ai_1 abutted a neighbour).
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] ||
      [dict get $locations_before $name] ne [$inst getLocation]} {
    lappend changed_insts $inst
  }
}
puts "ECO cells added, resized or moved: [llength $changed_insts]"

# ============================================================================
# Legalization of changed cells
# ============================================================================

# Every other placed cell is locked, so that the legalizer moves only the
# new and resized ones.
set locked_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}

source flow/padding.tcl
detailed_placement

foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}

set moved_insts 0
set touched_insts $changed_insts
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations_before $name] && [dict get $locations_before $name] ne [$inst getLocation]} {
    incr moved_insts
    if {[lsearch -exact $touched_insts $inst] < 0} {
      lappend touched_insts $inst
    }
  }
}
puts "ECO cells moved: $moved_insts"

# ============================================================================
# Reroute touched nets
# ============================================================================

set touched_nets {}
foreach inst $touched_insts {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched_nets [$net getName] $net
  }
}
# Clock trunks that run below met3 for longer than pin access allows
# (4 um a segment, as the rule report counts it) are routed again with the
# touched nets, under the trunk layers.
set pin_access_dbu [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set trunk_reroutes 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {li1 met1 met2}} {
      continue
    }
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    if {max($dx, $dy) - min($dx, $dy) > $pin_access_dbu} {
      dict set touched_nets [$net getName] $net
      incr trunk_reroutes
      break
    }
  }
}
puts "Clock trunks routed again below met3: $trunk_reroutes"

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched_nets]"

set eco_list [open $eco_dir/$eco_output.changes.txt w]
foreach inst $changed_insts {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    puts $eco_list "resized $name [dict get $masters_before $name] [[$inst getMaster] getName]"
  } else {
    puts $eco_list "added   $name [[$inst getMaster] getName]"
  }
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $eco_list "net     $name"
}
close $eco_list

global_route -end_incremental

# ============================================================================
# Detailed route
# ============================================================================

# Clock trunk layers
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
if {[info exists env(CLOCK_TRUNK_HOOK)] && $env(CLOCK_TRUNK_HOOK) ne ""} {
  source $env(CLOCK_TRUNK_HOOK)
}

# Fixed for the same reason as in the routing stage: the result depends on
# how the die is cut between threads.
set route_threads 8
set_thread_count $route_threads

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/${report_name}_drc.rpt \
  -verbose              1

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement sky130_fd_sc_hd__fill_*
global_connect

check_antennas -report_file $report_dir/${report_name}_antenna.rpt
drt::check_drc -output_file $report_dir/${report_name}_check_drc.rpt

write_db  $env(FLOW_DIR)/$eco_output.odb
write_def $env(FLOW_DIR)/$eco_output.def

# ============================================================================
# Timing after repair
# ============================================================================

extract_corners $rc_rules_dir $env(FLOW_DIR)/$eco_output

report_design_area                                           > $report_dir/${report_name}_slack.rpt
report_tns                                                  >> $report_dir/${report_name}_slack.rpt
report_worst_slack -max                                     >> $report_dir/${report_name}_slack.rpt
report_worst_slack -min                                     >> $report_dir/${report_name}_slack.rpt
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/${report_name}_setup.rpt
report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/${report_name}_hold.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -slack_max 0 > $report_dir/${report_name}_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${report_name}_electrical.rpt

# Transition on every net, the scan_mode tree included, as sign-off reads it
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -max_fanout   > $report_dir/${report_name}_worst_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${report_name}_worst_electrical.rpt
