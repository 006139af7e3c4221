# Floorplan: the frozen 1.5:1 outline, with the core inside a routing margin

source flow/common.tcl
load_stage $::env(SYNTH_ODB)

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline is frozen since RTL freeze: a 1.5:1 die that held the frozen
# netlist's cells and macros at 52% (219.942 x 146.610 um, 4,073 sites by 543
# rows, the limits' die area goal). A later netlist keeps it, and its
# utilization is reported against it. A margin of 2.16 um (eight rows, forty
# sites) between die and core leaves room to route away from the pins.
set margin 2.16
set row_height 0.270
set site_width 0.054
set die_width [expr {4073 * $site_width}]
set die_height [expr {543 * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
figure synth_cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure die_um [format "%.3f x %.3f" $die_width $die_height]
figure core_um [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]]
figure floorplan_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]

save_stage $flow_build/2_1_floorplan.odb
