# Detailed placement and setup repair, then timing at the slow corner and a picture

source flow/common.tcl
load_stage $flow_build/3_2_scan_chains.odb constraints/func.sdc

detailed_placement
estimate_parasitics -placement

# Setup repair, legalized again
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Every placed cell reaches the grid on both nets
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Setup at the slow corner, with the SDC's derates and uncertainty. Its
# worst slack is the worst of both corners, since the fast one is quicker on
# every path.
estimate_parasitics -placement
set slow [sta::find_scene slow]
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}
report_design_area
figure wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]

save_picture $flow_build/placed.png M1
save_stage $flow_build/3_3_detail_place.odb
