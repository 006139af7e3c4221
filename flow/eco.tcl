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

# Met at both corners: the routed database goes on as it is
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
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

# Setup first, then hold with the hold buffers free, as in the earlier
# stages. Setup repair only swaps and sizes cells here, because rebuffering
# a routed net stops on its global route (RSZ-0074, found route to 1 pins).
# Margins stay small: the routed parasitics are what sign-off reads.
repair_timing -setup -repair_tns 100 -sequence "vt_swap,sizeup,swap"
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin 3
set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]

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
if {$rerouted > 0} {
  detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1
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
