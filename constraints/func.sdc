# ----------------------------------------------------------------------------
# func.sdc    Functional mode constraints of the demod block
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 9.615  [get_ports clk_core]
create_clock -name clk_adc  -period 30.517 [get_ports clk_adc]
create_clock -name clk_ring -period 40.0   [get_ports clk_ring]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Test pins
# ============================================================================

# Scan is off in functional mode
set_case_analysis 0 [get_ports scan_mode]

# Scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set adc_edge  [at_mean_arrival clk_adc]
set ring_edge [at_mean_arrival clk_ring]

# ADC samples
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$adc_edge -max 12.0 $adc_inputs
set_input_delay {*}$adc_edge -min 0.0  $adc_inputs

# Decoded bytes
set_input_delay  {*}$core_edge -max 4.3 [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports out_ready]
set output_ports [get_ports {out_data[*] out_channel[*] out_frame out_valid}]
set_output_delay {*}$core_edge -max 4.3 $output_ports
set_output_delay {*}$core_edge -min 0.0 $output_ports

# AXI master, with its reset timed like the other inputs
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core_edge -max 5.3 $axi_inputs
set_input_delay  {*}$core_edge -min 0.0 $axi_inputs
set_output_delay {*}$core_edge -max 5.3 $axi_outputs
set_output_delay {*}$core_edge -min 0.0 $axi_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# Scan chains, 40% of the chain's clock
set_input_delay  {*}$adc_edge  -max [expr {0.4 * 30.517}] [get_ports {scan_in[0]}]
set_input_delay  {*}$adc_edge  -min 0.0                   [get_ports {scan_in[0]}]
set_output_delay {*}$adc_edge  -max [expr {0.4 * 30.517}] [get_ports {scan_out[0]}]
set_output_delay {*}$adc_edge  -min 0.0                   [get_ports {scan_out[0]}]

set_input_delay  {*}$ring_edge -max 16.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {scan_in[1]}]
set_output_delay {*}$ring_edge -max 16.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -min 0.0  [get_ports {scan_out[1]}]

set core_scan_inputs  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_edge -max [expr {0.4 * 9.615}] $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0                  $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * 9.615}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0                  $core_scan_outputs

# Test controls reach every domain
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max [expr {0.4 * 9.615}]  $test_controls
set_input_delay {*}$core_edge -min 0.0                   $test_controls
set_input_delay {*}$adc_edge  -max [expr {0.4 * 30.517}] $test_controls -add_delay
set_input_delay {*}$adc_edge  -min 0.0                   $test_controls -add_delay
set_input_delay {*}$ring_edge -max 16.0                  $test_controls -add_delay
set_input_delay {*}$ring_edge -min 0.0                   $test_controls -add_delay

# ============================================================================
# Resets and clock domain crossings
# ============================================================================

set reset_ports [get_ports {rst_core_n rst_adc_n rst_ring_n}]

# Domain resets may change at any time and are sampled by a two-stage
# synchronizer of each domain that uses them, for assertion and release, so
# the pin is bounded to one core period and has no hold check.
set_max_delay 9.615 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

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
