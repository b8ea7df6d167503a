# ----------------------------------------------------------------------------
# synth.tcl    Synthesis script for gatesyn
# ----------------------------------------------------------------------------

lassign $argv top file_list out_dir

set threads    [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set platform   $env(FLOW_HOME)/platforms/sky130hd
set cell_lib   $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_dir  $env(MACRO_VIEWS)
set macros     {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The slow corner sets the time unit, so the typical-only SRAM views follow.
read_liberty $cell_lib
foreach macro $macros {
  read_liberty $macro_dir/$macro.lib
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
  read_lef $macro_dir/$macro.lef
}

# ============================================================================
# Cells kept out of the netlist
# ============================================================================

# Scan flops come in by swap after the floorplan, and the enable flops are
# left out because their scan twin (sedfxtp) adds the scan mux behind the
# enable mux in one slow cell. Clock gates without a test enable would stop
# the chains in shift. Delay cells are left for hold repair, and tri-state,
# probe and power-management cells have no use here. and2_0 broke the kit's
# npc.2 spacing rule beside its neighbours at every one of 13 sign-off
# markers, so the other drive strengths stand in for it.
set_dont_use {
  sky130_fd_sc_hd__and2_0
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__ebufn*
  sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow*
}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL and equivalence checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

set handle  [open $file_list]
set sources {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} {
    continue
  }
  lappend sources $line
}
close $handle
read_rtl -top $top {*}$sources
link_design $top

# Instantiated clock gates stay, the always-enabled ones included
set clock_gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
puts "Keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff constraints/func.sdc

# A build of its own may add constraints, such as tighter delays on a
# part, and the base netlist reads none.
if {[info exists env(SYNTH_EXTRA_SDC)] && $env(SYNTH_EXTRA_SDC) ne ""} {
  read_sdc $env(SYNTH_EXTRA_SDC)
}

# ============================================================================
# Synthesis and reports
# ============================================================================

# The inner stages guide the equivalence check and leave the netlist as it
# is, so they are written only when SYNTH_STAGES names a folder.
set stage_options {}
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
  set stage_options [list -stages $env(SYNTH_STAGES)]
}
synthesize -effort high {*}$stage_options

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_results                    > $out_dir/$top.results.rpt
report_cell_usage                 > $out_dir/$top.cells.rpt
report_design_area                > $out_dir/$top.area.rpt
report_checks -path_count 40 -group_path_count 40 -format end > $out_dir/$top.ends.rpt
report_checks -path_count 10      > $out_dir/$top.paths.rpt
report_wns                        > $out_dir/$top.wns.rpt
report_tns                        >> $out_dir/$top.wns.rpt
