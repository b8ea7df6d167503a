# ----------------------------------------------------------------------------
# eco_picture.tcl    Image of the ECO cells on the routed layout
# ----------------------------------------------------------------------------

set platform_dir $env(PLATFORM_DIR)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $env(MACRO_VIEWS)/*.lef] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Only the macros and the added cells are kept in this session's copy of
# the layout, so that the picture shows where the ECO placed its cells.
set handle [open $env(ECO_CHANGES)]
set added {}
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set added [lindex $line 1] 1
  }
}
close $handle
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $added [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "ECO cells shown: [dict size $added]"

save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $env(PICTURE)
