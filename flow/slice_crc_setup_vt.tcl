# Setup and hold recovery by Vt on the ECO's database: no wire moves
#
# Release 1.0's stage (flow/setup_vt.tcl) as the slice signature ECO runs
# it. One line differs: a path's cells are looked up by their timing names,
# as the hold part already does. The release's database lookup took the
# timing name of a cell, whose brackets the database holds escaped, and
# stopped on the ECO's first path (u_writer.wr_wdata[81]$_DFFE_PP_, "invalid
# command name NULL"). On the release's three paths, the cells reached
# before each path met the margin had no brackets in their names.

source flow/common.tcl
load_stage $flow_build/5_5_eco.odb constraints/func.sdc
read_spef -corner slow $flow_build/5_5_eco.spef
read_spef -corner fast $flow_build/5_5_eco.spef
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
set block [ord::get_db_block]

# Margins
# Sign-off times each corner in a session of its own. With both corners
# loaded, setup at SS read 0.5 ps better here than with SS alone on run 11
# (+0.48 against -0.06 ps at u_fetch.read_data[205], behind two HB4xp67
# hold cells), and 2 ps better on run 10. Paths under 5 ps at SS therefore
# get their cells one Vt faster, where no hold slack at FF falls below
# 3 ps or below the worst it started from. The Vt variants share their
# footprint and pins (the leakage stage, which follows, checks every pair
# in use), so the swaps need no routing and the ECO's parasitics still hold.
set setup_margin 5.0
set hold_floor [expr {min(3.0, [sta::time_sta_ui [sta::worst_slack_cmd min]] - 0.01)}]
figure setup_before_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure hold_before_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Paths first: a path cannot be read once the netlist changes
set paths {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  lappend paths [list [get_full_name [get_property $end endpoint]] $cells]
}
figure setup_paths [llength $paths]

# Swaps
set swaps 0
foreach path $paths {
  lassign $path endpoint cells
  set pin [get_pins $endpoint]
  foreach name $cells {
    if {[get_property $pin slack_max] >= $setup_margin} break
    set master [get_property [get_cells $name] ref_name]
    if {[regexp {^(SDF|ICG|DFF)} $master]} continue
    set twin [faster $master]
    if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
    set setup [get_property $pin slack_max]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor || [get_property $pin slack_max] <= $setup} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      continue
    }
    figure setup_vt_$swaps [format "%s %s to %s, %s at %.2f ps" $name $master $twin $endpoint [get_property $pin slack_max]]
    incr swaps
  }
}
figure setup_vt_swaps $swaps
figure setup_after_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Hold recovery, on the extracted wires that the ECO's repair could only
# estimate. On run 11's routed database the ECO's repair read +3.0 ps at FF
# on its estimate, and the extracted result -0.11 ps at one scan input
# (u_filter.across[46]/SI, driven straight from a register's QN with 36 ps
# of clock skew against it). Endpoints under the same 3 ps get the cells of
# their path one Vt slower, the launching register included (its twin has
# the same pins, and only its clock-to-output changes), where setup at SS
# keeps the 5 ps margin, or the worst it started from, and no other hold
# slack falls.
proc slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
set hold_target 3.0
set setup_floor [expr {min($setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set hold_paths {}
foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  lappend hold_paths [list [get_full_name [get_property $end endpoint]] $cells]
}
figure hold_paths [llength $hold_paths]
set hold_swaps 0
foreach path $hold_paths {
  lassign $path endpoint cells
  set pin [get_pins $endpoint]
  foreach name $cells {
    if {[get_property $pin slack_min] >= $hold_target} break
    set master [get_property [get_cells $name] ref_name]
    if {[regexp {^(ICG|DFFASR)} $master]} continue
    set twin [slower $master]
    if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} continue
    set hold [get_property $pin slack_min]
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor
        || [get_property $pin slack_min] <= $hold
        || [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($worst_hold, $hold_target)} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      continue
    }
    figure hold_vt_$hold_swaps [format "%s %s to %s, %s at %.2f ps" $name $master $twin $endpoint [get_property $pin slack_min]]
    incr hold_swaps
  }
}
figure hold_vt_swaps $hold_swaps
figure setup_final_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure hold_after_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage $flow_build/5_5_setup.odb
