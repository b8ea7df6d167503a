# ----------------------------------------------------------------------------
# eco_repair_options.tcl    laypnr sizing trade-off for the ECO repair
# ----------------------------------------------------------------------------

# laypnr's setup repair stops sizing once a step costs more area than its
# slack is worth (RSZ-9933), and left the ECO's output stage cones 0.5 ns
# short after their routes. The ECO sizes only its own few thousand cells,
# so area is given little weight there.
set_opt_config -area_per_period 20
