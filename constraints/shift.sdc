# ----------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints of the demod block
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# The tester drives all three clock pins from one 25 MHz clock. Each clock
# keeps its own name, because every scan chain lies inside one clock domain
# and each tree has its own insertion delay.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_adc  -period 40.0 [get_ports clk_adc]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Test pins
# ============================================================================

# Scan mode holds the reset bypass on, so shifting never resets a flop.
# scan_en stays free, so that its tree to the scan flops and clock gates is
# timed.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds every domain reset released while it shifts
set_case_analysis 1 [get_ports {rst_core_n rst_adc_n rst_ring_n}]

# Port 1 of every SRAM is held deselected, with its clock tied low
set_case_analysis 0 [get_pins */clk1]

# ============================================================================
# Variation and electrical limits
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs come with a typical view only, so their delays carry a 10%
# derate in place of the 5% of the library cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Also the limit for the SRAM address, mask and control pins, whose own
# 0.04 ns no cell meets at the slow corner.
set_max_transition 0.75 [current_design]

# Clock tree pins are held to 0.25 ns, which the slow corner binds. The
# tree is built to 0.20 ns at ss, and the project's clock report reads
# every tree pin against this limit.
set_max_transition -clock_path 0.25 [get_clocks {clk_core clk_adc clk_ring}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets, 40% of the 40 ns period
# ============================================================================

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set adc_edge  [at_mean_arrival clk_adc]
set ring_edge [at_mean_arrival clk_ring]
set budget    [expr {0.4 * 40.0}]

# ADC samples
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$adc_edge -max $budget $adc_inputs
set_input_delay {*}$adc_edge -min 0.0     $adc_inputs

# Decoded bytes
set_input_delay  {*}$core_edge -max $budget [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0.0     [get_ports out_ready]
set output_ports [get_ports {out_data[*] out_channel[*] out_frame out_valid}]
set_output_delay {*}$core_edge -max $budget $output_ports
set_output_delay {*}$core_edge -min 0.0     $output_ports

# AXI master
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core_edge -max $budget $axi_inputs
set_input_delay  {*}$core_edge -min 0.0     $axi_inputs
set_output_delay {*}$core_edge -max $budget $axi_outputs
set_output_delay {*}$core_edge -min 0.0     $axi_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max $budget $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0     $ring_inputs
set_output_delay {*}$ring_edge -max $budget $ring_outputs
set_output_delay {*}$ring_edge -min 0.0     $ring_outputs

# Scan chains on the chain's clock
set_input_delay  {*}$adc_edge  -max $budget [get_ports {scan_in[0]}]
set_input_delay  {*}$adc_edge  -min 0.0     [get_ports {scan_in[0]}]
set_output_delay {*}$adc_edge  -max $budget [get_ports {scan_out[0]}]
set_output_delay {*}$adc_edge  -min 0.0     [get_ports {scan_out[0]}]

set_input_delay  {*}$ring_edge -max $budget [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_edge -min 0.0     [get_ports {scan_in[1]}]
set_output_delay {*}$ring_edge -max $budget [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -min 0.0     [get_ports {scan_out[1]}]

set core_scan_inputs  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_edge -max $budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0     $core_scan_inputs
set_output_delay {*}$core_edge -max $budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0     $core_scan_outputs

# Test controls reach every domain
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max $budget $test_controls
set_input_delay {*}$core_edge -min 0.0     $test_controls
set_input_delay {*}$adc_edge  -max $budget $test_controls -add_delay
set_input_delay {*}$adc_edge  -min 0.0     $test_controls -add_delay
set_input_delay {*}$ring_edge -max $budget $test_controls -add_delay
set_input_delay {*}$ring_edge -min 0.0     $test_controls -add_delay

# scan_en comes from the same tester clock as the three clock pins, so it
# has one shift period to reach the registers of every domain. The trees are
# not balanced against one another, so the bound between clocks ignores their
# latencies. The three input delays describe one tester edge, and each holds
# scan_en against its own clock's registers, so the pairs between clocks get
# no hold check of their own.
foreach launch {clk_adc clk_core clk_ring} {
  set capture [lsearch -all -inline -not {clk_adc clk_core clk_ring} $launch]
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
}

# ============================================================================
# Resets and clock domain crossings
# ============================================================================

# Registers of each clock, the ends of the crossings below. Ports are left
# out, so that the test controls, which are timed to every clock, stay
# within their own domains.
set adc_registers  [all_registers -clock clk_adc]
set core_registers [all_registers -clock clk_core]
set ring_registers [all_registers -clock clk_ring]

# ADC to core: Gray write pointer, FIFO words read behind the synchronized
# pointer and the overflow flag. Each settles within one core period.
set_max_delay 9.615 -ignore_clock_latency -from $adc_registers -to $core_registers
set_false_path -hold -from $adc_registers -to $core_registers

# Core to ADC: Gray read pointer, the core-in-reset flag and the core reset
# that clears the write side, all into synchronizers.
set_max_delay 9.615 -ignore_clock_latency -from $core_registers -to $adc_registers
set_false_path -hold -from $core_registers -to $adc_registers

# Ring to core: request toggle and ring-in-reset flag into synchronizers,
# and the held address, data and direction, which stay stable until the
# request has been synchronized.
set_max_delay 9.615 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers

# Core to ring: acknowledge and core-in-reset flag into synchronizers, and
# the held read data, stable until the acknowledge has been synchronized.
set_max_delay 9.615 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers
