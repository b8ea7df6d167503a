# ----------------------------------------------------------------------------
# handoff_ports.tcl    Port slacks of the block or of its model
# ----------------------------------------------------------------------------

# The same port context is timed on the routed block (CHECK_SIDE=block) and
# on a wrapper of its Liberty model (CHECK_SIDE=model). Port delays are zero
# against one clock at a time, the clocks are asynchronous to each other, and
# neither side has clock uncertainty, which the model leaves to the top.

foreach name {CHECK_SIDE HANDOFF_CORNER HANDOFF_SDC CHECK_OUT} {
  if {![info exists env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
set side   $env(CHECK_SIDE)
set corner $env(HANDOFF_CORNER)

# ============================================================================
# Design
# ============================================================================

if {$side eq "block"} {
  set sram_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
  read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach cell $sram_cells {
    read_liberty $env(MACRO_VIEWS)/$cell.lib
  }
  read_db $env(HANDOFF_LAYOUT)/final.odb

  # Fresh parasitics with the corner's own rules, so that a model written
  # from another corner's wires does not match
  set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
  dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rc_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  extract_parasitics -for_timing \
    -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
} elseif {$side eq "model"} {
  read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $env(CHECK_LIBERTY)
  read_verilog $env(CHECK_WRAPPER)
  link_design demod_wrapper
} else {
  puts "FAIL CHECK_SIDE must be block or model, not $side"
  exit 2
}

# ============================================================================
# Port context from the mode's constraints
# ============================================================================

# Clocks, port drivers and loads, case analysis and the derates of every
# cell are taken from the view SDC. The model holds the block's derates in
# its checks, but not in its delay arcs, which the top derates like any
# cell's. Case analysis on inner pins and the SRAM derates apply to the
# block alone.
set kept {
  {^create_clock }
  {^set_case_analysis .*get_ports}
  {^set_driving_cell }
  {^set_load }
  {^set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$}
  {^set reset_ports }
}
if {$side eq "block"} {
  lappend kept {^set_case_analysis .*get_pins} {^set_timing_derate .*get_lib_cells}
}

# Ports held constant are not timed on either side
set constant_ports {}
proc set_port_case {value ports} {
  global constant_ports
  set_case_analysis $value $ports
  lappend constant_ports {*}[lmap port $ports {get_full_name $port}]
}

set handle [open $env(HANDOFF_SDC)]
set lines  [split [read $handle] \n]
close $handle
set taken 0
foreach line $lines {
  foreach pattern $kept {
    if {[regexp $pattern $line]} {
      eval [regsub {^set_case_analysis (.*get_ports)} $line {set_port_case \1}]
      incr taken
      break
    }
  }
}

# The reset ports are bounded by set_max_delay -ignore_clock_latency, which a
# model arc cannot express, so they are listed and not compared.
set bounded_ports {}
if {[info exists reset_ports]} {
  set bounded_ports [lmap port $reset_ports {get_full_name $port}]
}
if {![llength [all_clocks]]} {
  puts "FAIL no clock in $env(HANDOFF_SDC)"
  exit 2
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]

# ============================================================================
# Slacks
# ============================================================================

# A slack of 1e20 ns or more means that no path is timed.
proc slack_text {value} {
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) >= 1e20} {
    return none
  }
  return [format %.4f $value]
}

# Insertion delay of each clock, measured without derates, because the
# model's clock tree paths carry none
set insertion {}
if {$side eq "block"} {
  set derate_lines [lsearch -all -inline -regexp $lines {^set_timing_derate }]
  unset_timing_derate
  foreach clock [all_clocks] {
    with_output_to_variable text { report_clock_latency -clock $clock -digits 4 }
    foreach edge {rise fall} {
      set pattern [format {%s -> %s.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $edge $edge]
      if {![regexp $pattern $text -> early late]} {
        puts "FAIL no $edge latency of [get_name $clock] in the report"
        exit 2
      }
      lappend insertion [list [get_name $clock] $edge $early $late]
    }
  }
  foreach line $derate_lines {
    eval $line
  }
}

set data_inputs [all_inputs -no_clocks]
set outputs     [all_outputs]
set report      [open $env(CHECK_OUT) w]
puts $report "port direction clock setup_slack hold_slack"
set previous ""
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$previous ne ""} {
    unset_input_delay  -clock $previous $data_inputs
    unset_output_delay -clock $previous $outputs
  }
  set_input_delay  0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $outputs
  set previous $clock
  foreach port [concat $data_inputs $outputs] {
    set name [get_full_name $port]
    if {$name in $constant_ports} {
      continue
    }
    if {$name in $bounded_ports} {
      puts $report [format "%s %s %s bounded bounded" $name [get_property $port direction] $clock_name]
      continue
    }
    puts $report [format "%s %s %s %s %s" $name [get_property $port direction] $clock_name \
      [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
}
if {$side eq "block"} {
  foreach entry $insertion {
    puts $report "insertion [join $entry { }]"
  }
}
close $report
puts "port slacks of the $side at $corner: [llength $data_inputs] inputs, [llength $outputs] outputs, [llength [all_clocks]] clocks, $taken constraint lines"
