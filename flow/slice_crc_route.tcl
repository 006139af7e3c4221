# One routing round of the slice signature ECO: the release's ECO routing
# session, stopped after a few passes

# With every other net held, a few new pins stay shorted to held M2 wires
# that the router cannot move (run 15: 106 shorts after 9 passes, falling
# by one a pass, and in the next round one short that stood from the sixth
# pass to the 25th). The round's DRC report then names those nets, which
# lose their wires for the next round (flow/slice_crc_clear.tcl).
set route_passes $::env(SLICE_CRC_ROUTE_PASSES)
rename detailed_route release_detailed_route
proc detailed_route {args} {
  release_detailed_route {*}$args -droute_end_iter $::route_passes
}

if {[catch {source flow/eco_route.tcl} message]} {
  if {![regexp {^eco: (\d+) violations left} $message -> left]} {
    error $message
  }
  puts "flow: slice_crc_route_violations $left after $route_passes passes"
} else {
  puts "flow: slice_crc_route_violations 0 after $route_passes passes"
}
