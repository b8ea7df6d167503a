# ----------------------------------------------------------------------------
# demod.limits.toml    Specification limits of the demod block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk_adc"]
modes          = ["func"]
period_ns      = 30.517
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["adc_*"]
modes    = ["func"]
input_ns = [0.0, 12.0]

# out_ready is timed like the data it paces.
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Test ports get the ring's share of the period on the same south edge.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Core cycles for every finger to finish one chip on all five codes.
[[goal]]
figure = "bench_max_chip_cycles"
max    = 6

# Spread of the west-sample to east-bit delay, in core cycles.
[[goal]]
figure = "bench_max_delay_spread_cycles"
max    = 1

# Core cycles from a finger's pilot dump to its NCO frequency update.
[[goal]]
figure = "bench_max_carrier_loop_cycles"
max    = 6

# Die of the outline fixed at RTL freeze: 3870.44 x 1716.32 um at 56%
# starting utilization of the frozen scan netlist.
[[goal]]
figure = "die_area_um2"
max    = 6643000
