# Timing ECO on the routed database: setup and hold repair on extracted parasitics

source flow/common.tcl

# Files of the later sessions from an earlier run
foreach name {5_5_eco_route.def 5_5_eco_guides.txt 5_5_eco_lefs.txt 5_5_eco_regions.txt 5_5_eco_merged.odb
    5_5_eco.odb} {
  file delete $flow_build/$name
}
file delete {*}[glob -nocomplain $flow_build/5_5_eco_wires_*.txt $flow_build/reports/5_5_eco_drc_*.rpt]
file mkdir $flow_build/reports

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

# Clock-pin slew on the extracted wires (flow/common.tcl)
set clock_slews [read_clock_slews]
set clock_over [clock_slew_misses]
figure routed_clock_slew_misses $clock_over

# Port register arrival on the extracted wires (flow/port_clock.tcl)
# The router's estimate read the tf_data registers 15 to 28 ps earlier
# than their extracted wires (runs 18 and 19), so port registers more than
# 30 ps after the mean are mended here once more, and a lifted leaf may
# land at most 15 ps before it. That keeps about 14 ps under sign-off's
# 44.4 ps for the new leaves' wires, which are estimated until the router
# has run.
source flow/port_clock.tcl
set port_late_bound 30.0
set port_pins [port_register_pins]
if {![llength $port_pins]} {
  error "eco: no port registers found"
}
lassign [port_arrivals $port_pins] port_mean port_late port_early
figure routed_port_registers [format "%d, mean arrival %.1f ps, latest %+.1f ps, earliest -%.1f ps" \
  [llength $port_pins] $port_mean $port_late $port_early]
port_outliers $port_pins $port_mean $port_late_bound

# Met at both corners: the routed database goes on as it is, with no
# changed net for the router
set changed_path $flow_build/5_5_eco_changed.txt
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $slew_misses == 0 && $capacitance_misses == 0
    && $clock_over == 0 && $port_late <= $port_late_bound} {
  figure eco_changes none
  save_stage $flow_build/5_5_eco_patched.odb
  close [open $changed_path w]
  exit
}

set before [net_pins $block]
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
routing_setup
global_route -start_incremental

# Nets that the repairs change get estimated parasitics, and every other
# net keeps its extracted ones. Without a source set, the nets that
# repair_design split kept their extracted networks, and on run 10 a scan
# path that read +29.9 ps of hold there missed by 9.6 ps once routed. The
# estimate is by Steiner tree, since repair_design's rebuffering stops on
# the routed database's global routes (RSZ-0074); repair_timing switches to
# the incremental global route itself on a routed design.
est::set_parasitics_src placement

# Clock-pin slew and port register arrival first, so that the repairs
# below see the new leaves
lassign [mend_clock_slew eco_clock $clock_slew_bound $clock_slew_free $clock_leaf_limit $clock_near_limit] \
  clock_leaves clock_moved clock_buffers
figure eco_clock_leaves_mended $clock_leaves
figure eco_clock_registers_moved $clock_moved
figure eco_clock_buffers $clock_buffers
lassign [mend_port_arrival eco_port 1 $port_pins $port_mean $port_late_bound 15.0] port_edits port_placed
figure eco_port_edits $port_edits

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

figure eco_hold_cells [mend_hold $hold_ladder eco_hold]
figure eco_hold_buffers_trimmed [trim_hold_buffers $hold_ladder]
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

global_route -end_incremental \
  -congestion_report_file $flow_build/reports/congestion_eco.rpt

# Changed nets: new or gone, with a pin whose cell changed or moved, or
# without the wire they had. The incremental global route drops the wires
# of the nets it reroutes, among them nets whose pins end as they were
# (_007946_ and net279 on run 10).
set after [net_pins $block]
set changed {}
set unwired 0
dict for {name pins} $after {
  set net [$block findNet $name]
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    if {[$net getWire] ne "NULL" || ![dict exists $wired $name]} continue
    incr unwired
  }
  lappend changed $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
figure eco_nets_rerouted [llength $changed]
figure eco_nets_unwired $unwired
set removed 0
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    lappend changed $name
    incr removed
  }
}
figure eco_nets_removed $removed

# Fill, guides and the held nets follow in flow/eco_hold.tcl, a session
# without timing data.
save_stage $flow_build/5_5_eco_patched.odb
set file [open $changed_path w]
puts $file [join $changed \n]
close $file
