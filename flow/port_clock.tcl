# Port register clock arrival, mended on the global router's estimate
# (flow/clock_slew.tcl) and again on the extracted wires (flow/eco.tcl)
#
# Sign-off holds every register on a port path within 5% of the period
# (44.4 ps) of their mean clock arrival. The tf_data registers stand along
# the north edge, 55 um from the nearest branch of the register tree, and
# share long leaves: in run 18 they read 48.1 ps late on the extracted
# wires and 36 ps on the router's estimate, in run 19 58.8 ps against 30.
# Each port register later than the caller's bound moves to the nearest
# leaf of its tree within 20 um, on its side of every macro, whose
# registers all read between port_leaf_early before and port_leaf_bound
# after the mean, and which then has at most 20 registers. Where there is
# none, its old leaf buffer is driven one level higher up when every
# register of that leaf then lands between the caller's early bound before
# the mean and its late bound after it, the leaf's own delay taken as it
# was. A port register that comes early costs as much as a late one:
# u_transform_regs.word_valid_q, clocked 49 ps before the mean, took hold
# cells on its input path that left setup at -70.1 ps at global route in
# run 21 (-76.5 ps in run 18, which the ECO closed). Otherwise the
# late registers of the leaf get a leaf buffer of their own beside them on
# the old leaf's input, which gained 12 ps for four tf_data registers on
# run 19's estimate. New branches from the tree's upper levels came out 15
# to 30 ps off their estimate there, so none is built. Early port
# registers are only reported.
set port_leaf_bound 5.0
set port_leaf_early 15.0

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
    error "port_clock: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

proc macro_outlines {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc mend_port_arrival {prefix round pins mean late_bound lift_early} {
  set block [ord::get_db_block]
  set macro_boxes [macro_outlines]
  if {![info exists ::port_index($prefix)]} {
    set ::port_index($prefix) 0
  }

  # Every arrival is read before the round's first edit
  set late {}
  foreach iterm $pins {
    set arrival [clock_arrival $iterm]
    if {$arrival - $mean > $late_bound} {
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
          set ok [expr {[tcl::mathfunc::max {*}$arrivals] - $mean <= $::port_leaf_bound
                        && $mean - [tcl::mathfunc::min {*}$arrivals] <= $::port_leaf_early}]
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

  # Moves, lifts and new leaves
  set edits [expr {[llength $moves] + [dict size $groups]}]
  foreach move $moves {
    lassign $move iterm best arrival distance
    set from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $best
    figure ${prefix}_register_moved [format "round %d, %s/CLK at %+.1f ps, from %s to %s, %.1f um from its buffer" \
      $round [[$iterm getInst] getName] [expr {$arrival - $mean}] $from [$best getName] [um $distance]]
  }
  dict for {from entries} $groups {
    set leaf [$block findNet $from]
    set leaf_buffer [[net_driver $leaf] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_driver [net_driver $parent]
    set group_pins [lmap entry $entries {lindex $entry 0}]
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]

    # The whole leaf one level up
    if {$parent_driver ne "" && [regexp {^BUF} [[[$parent_driver getInst] getMaster] getName]]} {
      set above [[[$parent_driver getInst] findITerm A] getNet]
      set above_driver [net_driver $above]
      if {$above_driver ne ""} {
        set gain [expr {[clock_arrival $parent_driver] - [clock_arrival $above_driver]}]
        set arrivals [lmap pin [register_clock_pins $leaf] {expr {[clock_arrival $pin] - $gain - $mean}}]
        set high [tcl::mathfunc::max {*}$arrivals]
        set low [tcl::mathfunc::min {*}$arrivals]
        if {$high <= $late_bound && $low >= -$lift_early} {
          [$leaf_buffer findITerm A] disconnect
          [$leaf_buffer findITerm A] connect $above
          figure ${prefix}_leaf_lifted [format "round %d, %s from %s to %s, %d registers from %+.1f ps to about %+.1f to %+.1f ps" \
            $round [$leaf_buffer getName] [$parent getName] [$above getName] [llength $arrivals] \
            [expr {$latest - $mean}] $low $high]
          continue
        }
      }
    }

    # A leaf of their own on the old leaf's input, unless they are the
    # whole leaf (run 21's clock slew stage gave two whole leaves a second
    # buffer in its second round and left the first driving nothing)
    if {[llength $group_pins] == [llength [register_clock_pins $leaf]]} {
      figure ${prefix}_leaf_kept [format "round %d, %s, all %d registers at up to %+.1f ps, no lift lands within the bounds" \
        $round [$leaf getName] [llength $group_pins] [expr {$latest - $mean}]]
      incr edits -1
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group_pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${prefix}_clock_leaf_$::port_index($prefix)]
    set net [odb::dbNet_create $block ${prefix}_clock_leaf_net_$::port_index($prefix)]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group_pins]}] [expr {$sum_y / [llength $group_pins]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $group_pins {
      $iterm disconnect
      $iterm connect $net
    }
    figure ${prefix}_clock_leaf [format "round %d, %s for %d registers of %s up to %+.1f ps, on %s" \
      $round [$buffer getName] [llength $group_pins] $from [expr {$latest - $mean}] [$parent getName]]
    incr ::port_index($prefix)
    set placed 1
  }
  return [list $edits $placed]
}
