# ----------------------------------------------------------------------------
# settings.tcl    Floorplan and placement settings of demod
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================

set design_top          demod

# Outline frozen with the RTL, sized at 56% starting utilization of the
# first scan netlist
set die_width           3870.44
set die_height          1716.32
set core_width          3845.60
set core_height         1689.12
set aspect_ratio        2.2
set aspect_tolerance    0.10

# The floorplan stops above this starting utilization. Taps, repair and the
# clock tree added 2.5 points up to routing, and met1 to met4 no longer
# route clean above the final ceiling.
set start_utilization_ceiling 0.60
set utilization_ceiling       0.68
set site_width          0.46
set row_height          2.72
set manufacturing_grid  0.005

# The core stands five rows inside the die along the long edges, so
# that the port 1 tie-offs on the SRAMs' far faces can be routed there.
set core_margin_x       12.42
set core_margin_y       13.60

# ============================================================================
# Reserved met4 tracks
# ============================================================================

# Every fourth met4 track, counted from the die's west edge, belongs to the
# chip. Only a pin-access stub at an SRAM pin may touch one.
set reserved_layer      met4
set reserved_offset     0.46
set reserved_pitch      3.68
set reserved_width      0.30
set stub_length         1.0

# Block metal keeps half the track's wire and the met4 spacing away from a
# reserved track's centre
set reserved_clearance  0.45

# A connected met4 face pin of an SRAM closer than this to a reserved track
# has no room for its via
set pin_track_margin    0.6

# ============================================================================
# Macros
# ============================================================================

set macro_spacing       60.0
set macro_west_channel  60.0
set macro_east_gap      60.0

# Rows are cut back 60 um beside every macro, which leaves the channels
# between neighbours free of cells and power rails, and 8 um along the faces,
# which keeps the read capture flops close to the data pins.
set macro_halo_x        60.0
set macro_halo_y        8.0

# Narrowest pin zones, for 282 AXI pins and 72 south pins at up to six met2
# pitches. The logic behind the south pins sits in the band.
set north_zone_min      800.0
set south_zone_min      200.0

set macro_instances {
  B0  u_sample_buffer.u_bank0.u_macro
  B1  u_sample_buffer.u_bank1.u_macro
  B2  u_sample_buffer.u_bank2.u_macro
  B3  u_sample_buffer.u_bank3.u_macro
  DI0 u_deinterleaver.u_stage_write.u_macro
  DI1 u_deinterleaver.u_stage_read.u_macro
  C   u_combiner.u_buffer.u_macro
  V0  u_viterbi.u_survivor0.u_macro
  V1  u_viterbi.u_survivor1.u_macro
  V2  u_viterbi.u_survivor2.u_macro
  V3  u_viterbi.u_survivor3.u_macro
}
# Rows from west to east, with the pin zone between the two groups
set north_west_group    {B2 B3}
set north_east_group    {DI0 DI1}
set south_west_group    {B0 B1}
set south_east_group    {V0 V1 V2 V3}
set north_orientation   R0
set south_orientation   MX

# The combiner buffer stands in the band, in the columns of this macro, so
# that it blocks no reserved track that the rows leave clear.
set band_macro          C
set band_column         V1
set band_orientation    R0

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_spacing_tracks   2

set west_pins  {adc_i* adc_q* clk_adc rst_adc_n}
set east_pins  {out_*}
set north_pins {axi_*}
set south_pins {ring_* scan_* clk_core clk_ring rst_core_n rst_ring_n}

# ============================================================================
# Power grid
# ============================================================================

set rail_width          0.48
set met5_strap_width    1.6
set met5_strap_pitch    27.0

# Each net repeats every 16 reserved pitches on met4
set met4_strap_width    1.6
set met4_strap_pitch    58.88

# The SRAM grids keep a narrow halo, so that the core straps still reach
# the rails of the rows beside each macro.
set sram_grid_halo      2.0

# ============================================================================
# Placement
# ============================================================================

set tap_cell            sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14
set place_density       0.50
set routing_layers      met1-met4
set clock_layers        met3-met4

# One site each side of these cells, set before every legalization
set padded_cells {
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__sdlclkp*
  sky130_fd_sc_hd__mux4*
  sky130_fd_sc_hd__fa_*
  sky130_fd_sc_hd__fah*
  sky130_fd_sc_hd__a211o*
  sky130_fd_sc_hd__a22o*
  sky130_fd_sc_hd__a31o*
  sky130_fd_sc_hd__a2bb2o*
  sky130_fd_sc_hd__o211a*
  sky130_fd_sc_hd__o22a*
  sky130_fd_sc_hd__o31a*
  sky130_fd_sc_hd__o2bb2a*
}
set padding_sites       1

# A tie cell that abuts some gates breaks the npc.2 rule, so it gets the
# same padding.
set tie_padding_cells   {sky130_fd_sc_hd__conb_1}

# Tree buffers and clock gates keep four sites clear on each side. Packed
# side by side, the roots of neighbouring gated trees, and the AXI word
# gates, left no free met3 above each other's outputs for the spaced trunk
# wires, and the router ran met1 or met2 past the pin-access limit to find
# a landing.
set clock_buffer_cells   {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__sdlclkp_*}
set clock_buffer_padding 4

# Repair may use delay cells for hold, but no cell that synthesis keeps out
# for function, test or the npc.2 spacing rule (and2_0)
set flow_dont_use {
  sky130_fd_sc_hd__and2_0
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__ebufn*
  sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow*
}

# ============================================================================
# Scan
# ============================================================================

# Chains by clock domain: index of scan_in and scan_out, and its clock port
set scan_chains {
  0  clk_adc
  1  clk_ring
  2  clk_core   3  clk_core   4  clk_core   5  clk_core
  6  clk_core   7  clk_core   8  clk_core   9  clk_core
  10 clk_core   11 clk_core   12 clk_core   13 clk_core
  14 clk_core   15 clk_core
}
set scan_column_width   40.0
set synchronizer_first  *stage1*
