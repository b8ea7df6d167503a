# ----------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_db $env(FLOW_DIR)/6_scan_swap.odb
read_sdc $env(SDC)
source $platform_dir/setRC.tcl

set_dont_use $flow_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
source flow/padding.tcl

# Each constant load gets a tie cell of its own, which the placer then puts
# beside it. On one shared tie net timing-driven placement builds a tree of
# inverters, whose slew later repair leaves alone, since the net is constant.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

global_placement -timing_driven -density $place_density

write_db  $env(FLOW_DIR)/7_global_place.odb
write_def $env(FLOW_DIR)/7_global_place.def
