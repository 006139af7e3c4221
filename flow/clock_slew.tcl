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

# Port registers' clock arrival
# Sign-off holds every register on a port path within 5% of the period
# (44.4 ps) of their mean clock arrival. In run 18 the tf_data registers,
# which stand along the north edge 55 um from the nearest branch of the
# register tree, shared long leaves and read 48.1 ps late on the extracted
# wires, 36 ps on this estimate. Each port register that reads more than
# port_late_bound after the mean here moves to the nearest leaf of its
# tree within 20 um, on its side of every macro, whose registers all read
# between 15 ps before and port_leaf_bound after the mean, and which then
# has at most 20 registers. Where there is none, its old leaf buffer is
# driven one level higher up when every register of that leaf then lands
# between port_lift_early before and port_late_bound after the mean, the
# leaf's own delay taken as it was (a lift estimated at -28.7 ps read
# -40.7 ps on run 19, hence the tighter early bound). Otherwise the late
# registers of the leaf get a leaf buffer of their own beside them on the
# old leaf's input, which gained 12 ps for four tf_data registers on run
# 19's estimate. New
# branches from the tree's upper levels came out 15 to 30 ps off their
# estimate there, so none is built. A second round mends what the first
# one's estimate shows. Early port registers are only reported.
set port_late_bound 20.0
set port_leaf_bound 5.0
set port_leaf_early 15.0
set port_lift_early 20.0

proc port_register_pins {} {
  set ports [get_ports {rd_* wr_* tf_* slice_*}]
  set pins {}
  foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100000] {
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin ne "" && [get_name [get_property $end endpoint_clock]] eq "clk"} {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach end [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100000] {
    set start [get_property $end startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"] {
      dict set pins [get_full_name $pin] 1
    }
  }
  set flops {}
  foreach name [dict keys $pins] {
    set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  return $flops
}

proc clock_arrival {iterm} {
  set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock_slew: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

proc port_arrivals {iterms} {
  set arrivals [lmap iterm $iterms {clock_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] \
    [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]]
}

proc port_outliers {iterms mean bound} {
  foreach iterm $iterms {
    set offset [expr {[clock_arrival $iterm] - $mean}]
    if {abs($offset) > $bound} {
      figure port_register_outlier [format "%s/CLK %+.1f ps on %s" [[$iterm getInst] getName] $offset [[$iterm getNet] getName]]
    }
  }
}

set port_pins [port_register_pins]
if {![llength $port_pins]} {
  error "clock_slew: no port registers found"
}
lassign [port_arrivals $port_pins] port_mean port_late port_early
figure port_registers [format "%d, mean arrival %.1f ps, latest %+.1f ps, earliest -%.1f ps" \
  [llength $port_pins] $port_mean $port_late $port_early]
set port_index 0

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach round {1 2} {
  # Every arrival is read before the round's first edit
  set late {}
  foreach iterm $port_pins {
    set arrival [clock_arrival $iterm]
    if {$arrival - $port_mean > $port_late_bound} {
      lappend late [list $iterm $arrival]
    }
  }
  set leaf_ok {}
  set leaf_count {}
  set moves {}
  set groups {}
  set placed 0
  foreach entry $late {
    lassign $entry iterm arrival
    set leaf [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach other [tree_leaves [tree_root $leaf]] {
      if {$other eq $leaf} continue
      set driver [net_driver $other]
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] found other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance > [dbu 20.0]} continue
      if {[crosses_macro $x $y $other_x $other_y $macro_boxes]} continue
      set name [$other getName]
      if {![dict exists $leaf_ok $name]} {
        set registers [register_clock_pins $other]
        set ok 0
        if {[llength $registers]} {
          set arrivals [lmap pin $registers {clock_arrival $pin}]
          set ok [expr {[tcl::mathfunc::max {*}$arrivals] - $port_mean <= $port_leaf_bound
                        && $port_mean - [tcl::mathfunc::min {*}$arrivals] <= $port_leaf_early}]
        }
        dict set leaf_ok $name $ok
        dict set leaf_count $name [llength $registers]
      }
      if {![dict get $leaf_ok $name]} continue
      if {$distance > [dbu 20.0] || [dict get $leaf_count $name] >= 20} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict incr leaf_count [$best getName]
      lappend moves [list $iterm $best $arrival $best_distance]
    } else {
      dict lappend groups [$leaf getName] [list $iterm $arrival]
    }
  }
  if {![llength $moves] && ![dict size $groups]} break

  global_route -start_incremental
  foreach move $moves {
    lassign $move iterm best arrival distance
    set from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $best
    figure port_register_moved [format "round %d, %s/CLK at %+.1f ps, from %s to %s, %.1f um from its buffer" \
      $round [[$iterm getInst] getName] [expr {$arrival - $port_mean}] $from [$best getName] [um $distance]]
  }
  dict for {from entries} $groups {
    set leaf [$block findNet $from]
    set leaf_buffer [[net_driver $leaf] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_driver [net_driver $parent]
    set pins [lmap entry $entries {lindex $entry 0}]
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]

    # The whole leaf one level up
    if {$parent_driver ne "" && [regexp {^BUF} [[[$parent_driver getInst] getMaster] getName]]} {
      set above [[[$parent_driver getInst] findITerm A] getNet]
      set above_driver [net_driver $above]
      if {$above_driver ne ""} {
        set gain [expr {[clock_arrival $parent_driver] - [clock_arrival $above_driver]}]
        set arrivals [lmap pin [register_clock_pins $leaf] {expr {[clock_arrival $pin] - $gain - $port_mean}}]
        set high [tcl::mathfunc::max {*}$arrivals]
        set low [tcl::mathfunc::min {*}$arrivals]
        if {$high <= $port_late_bound && $low >= -$port_lift_early} {
          [$leaf_buffer findITerm A] disconnect
          [$leaf_buffer findITerm A] connect $above
          figure port_leaf_lifted [format "round %d, %s from %s to %s, %d registers from %+.1f ps to about %+.1f to %+.1f ps" \
            $round [$leaf_buffer getName] [$parent getName] [$above getName] [llength $arrivals] \
            [expr {$latest - $port_mean}] $low $high]
          continue
        }
      }
    }

    # A leaf of their own on the old leaf's input
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] port_clock_leaf_$port_index]
    set net [odb::dbNet_create $block port_clock_leaf_net_$port_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    figure port_clock_leaf [format "round %d, %s for %d registers of %s up to %+.1f ps, on %s" \
      $round [$buffer getName] [llength $pins] $from [expr {$latest - $port_mean}] [$parent getName]]
    incr port_index
    set placed 1
  }
  if {$placed} {
    detailed_placement
    check_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [port_arrivals $port_pins] port_mean port_late port_early
  figure port_registers_round_$round [format "mean arrival %.1f ps, latest %+.1f ps, earliest -%.1f ps" \
    $port_mean $port_late $port_early]
  port_outliers $port_pins $port_mean $port_late_bound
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
