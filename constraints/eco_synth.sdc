# ----------------------------------------------------------------------------
# eco_synth.sdc    Synthesis-only limits of the frame position ECO
# ----------------------------------------------------------------------------

# ============================================================================
# clk_core: frame position of the output stage
# ============================================================================

# Synthesis of the patched RTL reads these after the functional constraints.
# They hold the three position offsets and the remainder to 4.5 ns of
# logic, because with the full 9.6 ns cycle their 19-bit adds were built as
# ripple chains, and the ECO places their cells in gaps up to 150 um apart,
# whose wires added 3.5 ns (run 17). Sign-off and the layout stages time
# these paths against the clock alone.
set_max_delay 4.5 -to [get_cells {u_viterbi.u_output.remainder* u_viterbi.u_output.offset*}]
