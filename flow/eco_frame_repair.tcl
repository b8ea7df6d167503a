# ----------------------------------------------------------------------------
# eco_frame_repair.tcl    Repair of the frame position ECO on its routes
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

read_db $env(FLOW_DIR)/12_route.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_dont_use $flow_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

set report_dir $env(FLOW_DIR)/reports
file mkdir $report_dir

set block [ord::get_db_block]

# ============================================================================
# Routed parasitics
# ============================================================================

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

extract_corners $rc_rules_dir $env(FLOW_DIR)/12_route
report_worst_slack -max  > $report_dir/eco_before.rpt
report_worst_slack -min >> $report_dir/eco_before.rpt

# ============================================================================
# Repair of the ECO cells
# ============================================================================

# The release's repair stage, run on the whole layout, added about 1,000
# buffers and resized 1,700 cells around the output stage, and its route
# left 17 to 3,227 violations there. This stage repairs only the cells that
# the ECO added or changed, every other cell held as routed. Setup is
# repaired by sizing alone, because buffering added 933 buffers whose
# legalization moved 1,250 cells by up to 172 um and left 20,398 route
# violations. Each round ends routed and extracted, and the next repairs
# what the last round's new wires broke, which left 48 pins over the
# transition limit at ss in run 17. The fourth round changed no cell, and
# the fifth is kept for the old paths below. Setup is sized 0.1 ns past
# zero, because the routes of each round took back up to 0.35 ns.
set eco_names {}
set eco_nets  {}
set handle [open $env(FLOW_DIR)/eco_changes.txt]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] in {added changed}} {
    dict set eco_names [lindex $line 1] 1
  } elseif {[lindex $line 0] eq "net"} {
    dict set eco_nets [lindex $line 1] 1
  }
}
close $handle

source flow/eco_route.tcl
remove_fillers

set eco_rounds         5
if {[info exists env(ECO_REPAIR_HOOK)] && $env(ECO_REPAIR_HOOK) ne ""} {
  source $env(ECO_REPAIR_HOOK)
}
set setup_margin       0.1
set hold_margin        0.03
set slew_margin        10
set cap_margin         10
set eco_padding_sites  2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set masters_before   {}
  set locations_before {}
  foreach inst [$block getInsts] {
    dict set masters_before   [$inst getName] [[$inst getMaster] getName]
    dict set locations_before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental

  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $eco_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts [$inst getName]
    }
  }

  # Nets that the ECO neither routed again nor connects to its cells are
  # held as well. Hold repair otherwise padded old ends within the margin,
  # and one reset net of the AXI master took a hold buffer and three slew
  # buffers that cost its recovery check 1.27 ns (run 18).
  set held_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $eco_nets $name]} {
      continue
    }
    set eco_pin 0
    foreach term [$net getITerms] {
      if {[dict exists $eco_names [[$term getInst] getName]]} {
        set eco_pin 1
        break
      }
    }
    if {!$eco_pin} {
      $net setDoNotTouch 1
      lappend held_nets $name
    }
  }
  puts "ECO repair round $round: [llength $held_insts] cells and [llength $held_nets] nets held"

  # The last round may size the old cells of a failing path that holds no
  # ECO cell. Coupling to the ECO's wires slowed the clock trunk to the
  # deinterleaver and left its read address gate 0.066 ns short at
  # sign-off (run 18). Sizing old cells in every round moved their
  # neighbours and cost the ECO's own paths 1 ns, so only the last round
  # does it, on setup paths alone, with the padding rule but no ECO padding.
  set freed_insts {}
  if {$round == $eco_rounds} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      if {[string match */RESET_B [get_full_name [get_property $path_end endpoint]]]} {
        continue
      }
      set path_insts {}
      set eco_path 0
      foreach point [lrange [get_property $path_end points] 1 end-1] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {[dict exists $eco_names [$inst getName]]} {
          set eco_path 1
          break
        }
        set master [$inst getMaster]
        if {![$master isSequential] && ![string match *clkbuf* [$master getName]]} {
          lappend path_insts $inst
        }
      }
      if {$eco_path} {
        continue
      }
      foreach inst $path_insts {
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend freed_insts [$inst getName]
        }
      }
    }
  }
  puts "ECO repair round $round: [llength $freed_insts] old cells on failing paths freed"

  # Hold comes after setup sizing and before slew, because its buffers on
  # long nets broke the transition limit at 0.33 ns over. Slew and load
  # are repaired in both modes, so scan_mode is left free.
  repair_timing -setup -setup_margin $setup_margin -sequence {size swap} -skip_buffering -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports scan_mode]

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

  # New and resized cells are legalized with the padding of the ECO
  # stage, every other cell locked.
  set changed_insts {}
  set locked_insts  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed_insts $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_insts $name
    }
  }
  source flow/padding.tcl
  set eco_changed_insts {}
  foreach name $changed_insts {
    if {[lsearch -exact $freed_insts $name] < 0} {
      lappend eco_changed_insts $name
    }
  }
  if {[llength $eco_changed_insts]} {
    set_placement_padding -instances [get_cells $eco_changed_insts] -left $eco_padding_sites -right $eco_padding_sites
  }
  detailed_placement
  foreach name $locked_insts {
    [$block findInst $name] setPlacementStatus PLACED
  }

  # Every net of a new, resized or moved cell is routed again.
  set touched_nets {}
  set moved_insts  0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {[dict exists $locations_before $name] && [dict get $locations_before $name] ne [$inst getLocation]}]
    if {$moved} {
      incr moved_insts
    }
    if {!$moved && [lsearch -exact $changed_insts $name] < 0} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  set eco_list [open $env(FLOW_DIR)/eco_changes.txt a]
  foreach name $changed_insts {
    if {[dict exists $masters_before $name]} {
      puts $eco_list "resized $name [dict get $masters_before $name] [[[$block findInst $name] getMaster] getName]"
    } else {
      puts $eco_list "added   $name [[[$block findInst $name] getMaster] getName]"
      dict set eco_names $name 1
    }
  }
  close $eco_list
  puts "ECO repair round $round: [llength $changed_insts] cells added or resized, $moved_insts moved,\
        [dict size $touched_nets] nets routed again"

  global_route -end_incremental
  route_until_clean $report_dir/eco_drc.rpt
  extract_corners $rc_rules_dir $env(FLOW_DIR)/13_eco
  report_worst_slack -max >> $report_dir/eco_before.rpt
  report_worst_slack -min >> $report_dir/eco_before.rpt
}

filler_placement sky130_fd_sc_hd__fill_*
global_connect

check_antennas -report_file $report_dir/eco_antenna.rpt
drt::check_drc -output_file $report_dir/eco_check_drc.rpt

write_db  $env(FLOW_DIR)/13_eco.odb
write_def $env(FLOW_DIR)/13_eco.def

# ============================================================================
# Reports
# ============================================================================

report_design_area                                           > $report_dir/eco_slack.rpt
report_tns                                                  >> $report_dir/eco_slack.rpt
report_worst_slack -max                                     >> $report_dir/eco_slack.rpt
report_worst_slack -min                                     >> $report_dir/eco_slack.rpt
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/eco_setup.rpt
report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/eco_hold.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -slack_max 0 > $report_dir/eco_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
