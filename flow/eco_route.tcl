# ----------------------------------------------------------------------------
# eco_route.tcl    Detailed routing of the touched nets of an ECO
# ----------------------------------------------------------------------------

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
if {[info exists env(CLOCK_TRUNK_HOOK)] && $env(CLOCK_TRUNK_HOOK) ne ""} {
  source $env(CLOCK_TRUNK_HOOK)
}

# Fixed for the same reason as in the routing stage: the result depends on
# how the die is cut between threads.
set route_threads 8
set_thread_count $route_threads

# A call that stops with violations left is followed by further calls,
# which go on from its wires. The first ECO routes left 9 shorts and
# spacing faults in one spot beside the changed registers after 51 rounds.
set route_calls 3
lassign [split $routing_layers -] bottom_layer top_layer

proc route_until_clean {report} {
  global bottom_layer top_layer route_calls
  for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route \
      -bottom_routing_layer $bottom_layer \
      -top_routing_layer    $top_layer \
      -output_drc           $report \
      -verbose              1
    set handle [open $report]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
    puts "ECO route call $call: $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "the ECO route left $violations violations after $route_calls calls"
}
