# Port register arrival and clock-pin slew on the global router's
# estimate, before the routing stage
#
# A leaf net routes as a signal, so where a leaf buffer and some of its
# registers stand on either side of a macro, its wire goes round the macro
# (flow/common.tcl, mend_clock_slew). This stage routes the block globally
# as the routing stage does, reads every register's clock-pin slew on that
# estimate, moves the registers over the bound and saves the database; the
# routing stage then starts afresh from it. The changes are made in a
# session of their own because the parasitics estimator of a session that
# has estimated once counts each later database edit as pending, and the
# next repair then stops (EST-0104, inconsistent parasitics state).

source flow/common.tcl
load_stage $flow_build/4_3_shift_hold.odb constraints/func.sdc
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
set block [ord::get_db_block]

routing_setup
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Port register arrival (flow/port_clock.tcl)
# On this estimate, port registers more than 20 ps after the mean are
# mended, and a lifted leaf may land at most 10 ps before it. A second
# round mends what the first one's estimate shows.
source flow/port_clock.tcl
set port_pins [port_register_pins]
if {![llength $port_pins]} {
  error "clock_slew: no port registers found"
}
lassign [port_arrivals $port_pins] port_mean port_late port_early
figure port_registers [format "%d, mean arrival %.1f ps, latest %+.1f ps, earliest -%.1f ps" \
  [llength $port_pins] $port_mean $port_late $port_early]

foreach round {1 2} {
  global_route -start_incremental
  lassign [mend_port_arrival port $round $port_pins $port_mean 20.0 10.0] edits placed
  if {$placed} {
    detailed_placement
    check_placement
  }
  global_route -end_incremental
  if {!$edits} break
  estimate_parasitics -global_routing
  lassign [port_arrivals $port_pins] port_mean port_late port_early
  figure port_registers_round_$round [format "mean arrival %.1f ps, latest %+.1f ps, earliest -%.1f ps" \
    $port_mean $port_late $port_early]
  port_outliers $port_pins $port_mean 20.0
}

# Clock-pin slew on this estimate
set clock_slews [read_clock_slews]
set clock_over [clock_slew_misses]
figure clock_slew_misses $clock_over
if {$clock_over > 0} {
  lassign [mend_clock_slew route_clock $clock_slew_bound $clock_slew_free $clock_leaf_limit $clock_near_limit] \
    clock_leaves clock_moved clock_buffers
  figure clock_leaves_mended $clock_leaves
  figure clock_registers_moved $clock_moved
  figure clock_buffers $clock_buffers
  detailed_placement
  check_placement
}

save_stage $flow_build/4_4_clock_slew.odb
