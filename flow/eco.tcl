# Timing ECO on the routed database: setup and hold repair on extracted parasitics

source flow/common.tcl
load_stage $flow_build/5_4_detail_route.odb constraints/func.sdc

set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc slack_figures {prefix} {
  figure ${prefix}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  figure ${prefix}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]]]
  figure ${prefix}_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  figure ${prefix}_hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::fast min]]]
}

# Each net's pins, with their cells' masters and places, so that the nets
# whose pins change or move can be found after the repair
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Extracted parasitics, written by flow/extract.tcl in a session of its own,
# and the port delays' reference registers picked again at the routed arrivals
read_spef -corner slow $flow_build/5_4_detail_route.spef
read_spef -corner fast $flow_build/5_4_detail_route.spef
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
slack_figures routed

# Test controls
# Both modes hold scan_en and test_mode constant, so the slew and
# capacitance checks and repair skip their nets unless the case analysis is
# lifted (test_mode's clock gate enables reached 1.7 ns of slew in run 07).
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
figure routed_slew_misses $slew_misses
figure routed_capacitance_misses $capacitance_misses

# Met at both corners: the routed database goes on as it is
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $slew_misses == 0 && $capacitance_misses == 0} {
  figure eco_changes none
  save_stage $flow_build/5_5_eco.odb
  exit
}

set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Slew and capacitance first, with a small margin on the extracted wires
repair_design -slew_margin 5 -cap_margin 5
read_sdc_strict constraints/func.sdc

# Setup first, then hold with the hold buffers free, as in the earlier
# stages. Setup repair only swaps and sizes cells here, because rebuffering
# a routed net stops on its global route (RSZ-0074, found route to 1 pins).
# Margins stay small: the routed parasitics are what sign-off reads.
repair_timing -setup -repair_tns 100 -sequence "vt_swap,sizeup,swap"
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin 3
set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]

# Endpoints that the repairs leave
# A port register loses the clock's 5% derate on both sides of the mean
# arrival (about 40 ps at SS, 22 at FF), so its input path must be slow
# enough at FF and fast enough at SS. repair_timing gives such endpoints
# its largest hold buffer or none (RSZ-0064). Each one left with a hold
# miss gets the delay cell from this ladder that leaves the worse of its
# two slacks largest, and each setup miss with a hold buffer in front of
# it gets that buffer's next smaller cell while hold still holds.
set ladder {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Slacks in ps, hold first
proc endpoint_slacks {pin} {
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

proc mend_hold {ladder} {
  set mended 0
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || [get_property $pin direction] ne "input" || [get_property $pin slack_min] >= 0} continue
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $pin] \
      -location [list [um $x] [um $y]] -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended]
    set best ""
    set best_worst 0
    foreach cell $ladder {
      replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
      lassign [endpoint_slacks $pin] hold setup
      set worst [expr {min($hold, $setup)}]
      if {$best eq "" || $worst > $best_worst} {
        set best $cell
        set best_worst $worst
      }
    }
    replace_cell $buffer [lindex [get_lib_cells */$best] 0]
    lassign [endpoint_slacks $pin] hold setup
    figure eco_hold_cell_$mended [format "%s before %s, hold %.1f ps, setup %.1f ps" $best [get_full_name $pin] $hold $setup]
    incr mended
  }
  return $mended
}

proc trim_hold_buffers {ladder} {
  set trimmed 0
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    # The buffers right in front of the endpoint, nearest first
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    for {set level 0} {$level < 4 && $iterm ne "NULL"} {incr level} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(HB|BUF)} [[$driver getMaster] getName]]} break
      set master [[$driver getMaster] getName]
      set at [lsearch -exact $ladder $master]
      set hold_before [sta::worst_slack_cmd min]
      while {$at > 0 && [get_property $pin slack_max] < 0} {
        incr at -1
        set cell [get_cells [$driver getName]]
        replace_cell $cell [lindex [get_lib_cells */[lindex $ladder $at]] 0]
        if {[sta::worst_slack_cmd min] < min(0, $hold_before)} {
          replace_cell $cell [lindex [get_lib_cells */[lindex $ladder [expr {$at + 1}]]] 0]
          break
        }
      }
      if {[[$driver getMaster] getName] ne $master} {
        figure eco_trimmed_$trimmed [format "%s %s to %s, setup %.1f ps" [$driver getName] $master \
          [[$driver getMaster] getName] [get_property $pin slack_max]]
        incr trimmed
      }
      set iterm [$driver findITerm A]
    }
  }
  return $trimmed
}

figure eco_hold_cells [mend_hold $ladder]
figure eco_hold_buffers_trimmed [trim_hold_buffers $ladder]
slack_figures repaired

# New and resized cells are legalized; the cells around them stay put
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr placed
  }
}
figure eco_cells_placed $placed
# Where the new cells find no room between locked ones, the neighbours may
# move too; their nets are rerouted with the rest below.
if {[catch {detailed_placement} message]} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  figure eco_placement_with_neighbours [lindex [split $message \n] 0]
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of the changed nets go, so the router connects them afresh
set after [net_pins $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
figure eco_nets_rerouted $rerouted
global_route -end_incremental \
  -congestion_report_file $flow_build/reports/congestion_eco.rpt

# A repair that changed nothing leaves the routing as it was, so the
# router's half-hour pass over the whole block is skipped.
set_routing_layers -signal M2-M7 -clock M4-M6
set drc_report $flow_build/reports/5_5_eco_drc.rpt
file delete $drc_report
# The router can stop on a pin of an untouched net that has lost its access
# point next to the new cells (DRT-1231); that net's wires go too and the
# router runs again.
proc route_changed {drc_report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net found for $pin, which the router could not reach"
      }
      set net [$iterm getNet]
      figure eco_access_point_net_$round [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "eco: the router still finds pins without access after 4 rounds"
}
if {$rerouted > 0} {
  route_changed $drc_report
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
figure route_violations $violations

# The final stage extracts and times the result
if {$violations > 0} {
  save_stage $flow_build/5_5_eco_violations.odb
  error "eco: $violations violations left, see $drc_report"
}
save_stage $flow_build/5_5_eco.odb
