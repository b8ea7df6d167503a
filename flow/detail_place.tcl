# ----------------------------------------------------------------------------
# detail_place.tcl    Port buffers, repair and legal placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $env(FLOW_DIR)/8_scan_stitch.odb
read_sdc $env(SDC)
source $platform_dir/setRC.tcl

set_dont_use $flow_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
source flow/padding.tcl

# ============================================================================
# Repair
# ============================================================================

# Every switching port gets a buffer of its own, and the scan enable gets
# its tree here.
estimate_parasitics -placement
buffer_ports

# The port buffers are kept from every later repair, because setup repair
# once took out the buffer of axi_awready and left the port on a gate.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Port buffers kept: [llength $port_buffers]"

repair_design
repair_timing -setup

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

set report_dir $env(FLOW_DIR)/reports
file mkdir $report_dir
estimate_parasitics -placement

report_design_area                                         > $report_dir/place_area.rpt
report_wns                                                 > $report_dir/place_slack.rpt
report_tns                                                >> $report_dir/place_slack.rpt
report_worst_slack -max                                   >> $report_dir/place_slack.rpt
report_worst_slack -min                                   >> $report_dir/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $report_dir/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

write_db  $env(FLOW_DIR)/9_place.odb
write_def $env(FLOW_DIR)/9_place.def
