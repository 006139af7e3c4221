# Detailed routing on M2 to M7; any violation left stops the flow

source flow/common.tcl
load_stage $flow_build/5_3_fill.odb

file mkdir $flow_build/reports
set drc_report $flow_build/reports/5_4_route_drc.rpt
set_routing_layers -signal M2-M7 -clock M4-M6
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1

# Violations, as the router's last report lists them
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
figure route_violations $violations

# A routed database with violations is kept under another name, so that
# make does not take it for a finished stage.
if {$violations > 0} {
  save_stage $flow_build/5_4_detail_route_violations.odb
  error "detail_route: $violations violations left, see $drc_report"
}
save_stage $flow_build/5_4_detail_route.odb
