# ----------------------------------------------------------------------------
# handoff_sdc_read.tcl    Hand-off SDC read as a chip team reads it
# ----------------------------------------------------------------------------

foreach name {HANDOFF_CORNER CHECK_SDC CHECK_NETLIST CHECK_OUT} {
  if {![info exists env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
set corner $env(HANDOFF_CORNER)

# ============================================================================
# Design
# ============================================================================

set sram_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach cell $sram_cells {
  read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${cell}_TT_1p8V_25C.lib
}
read_verilog $env(CHECK_NETLIST)
link_design demod

# ============================================================================
# Constraints
# ============================================================================

# The view must stand alone, so any file that it sources ends the session.
rename source ::check_source
proc source {args} {
  puts "FAIL $::env(CHECK_SDC) sources [lindex $args end]"
  exit 1
}

if {[catch {read_sdc $env(CHECK_SDC)} message]} {
  puts "FAIL $env(CHECK_SDC) does not read on its own: $message"
  exit 1
}
write_sdc -no_timestamp -digits 6 $env(CHECK_OUT)
puts "read $env(CHECK_SDC) at $corner: [llength [all_clocks]] clocks"
