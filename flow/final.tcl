# Final database, DEF and netlist, extracted parasitics, sign-off style timing and a picture

source flow/common.tcl
load_stage $::env(FINAL_INPUT) constraints/func.sdc

set block [ord::get_db_block]

# Verilog keeps cells and nets in one namespace. The SRAMs' tie cells carry
# their nets' names, which a netlist reader then takes for the cell, so such
# cells get a suffix.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

# Database and DEF are written before extraction, which drops the router's
# patches from the block.
save_stage $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $flow_build/final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/final.spef
read_spef -corner slow $flow_build/final.spef
read_spef -corner fast $flow_build/final.spef

# Port budgets against the routed tree
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc

file mkdir $flow_build/reports
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $flow_build/reports/final_setup.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $flow_build/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $flow_build/reports/final_hold.rpt
report_checks -path_delay min -scenes fast >> $flow_build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_build/reports/final_electrical.rpt
report_design_area
figure wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]

# Hold at the register files' inputs, at both corners
set sram_hold ""
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeregfile*"] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && ($sram_hold eq "" || $slack < $sram_hold)} {
    set sram_hold $slack
  }
}
figure sram_hold_wns_ps [format %.1f $sram_hold]

# Cell area and utilization: cells, taps and macros over the core
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob -- [$master getName] {
    FILLER* - DECAP* {}
    TAPCELL* {set fixed_area [expr {$fixed_area + $area}]}
    default {
      if {[$master isBlock]} {
        set fixed_area [expr {$fixed_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
figure cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]

save_picture $flow_build/routed.png {M2 M3 M4 M5 M6 M7}
