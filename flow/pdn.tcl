# Power grid: followpins, M5/M6 straps, M7 straps between the bands, M8/M9 mesh

source flow/common.tcl
load_stage $flow_build/2_4_bands.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band pattern, read back from the M7 obstructions
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] < 2} {
  error "pdn: found [llength $bands] M7 bands"
}
lassign [lindex $bands 0] band_x0 band_x1
set band_width [expr {$band_x1 - $band_x0}]
set band_pitch [expr {[lindex $bands 1 0] - $band_x0}]

# Standard-cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# One VDD and VSS pair in the middle of each space between bands, repeating
# at the band pitch, so no strap enters a band.
set m7_width 0.544
set m7_spacing 0.544
set space_middle [expr {$band_x1 + ($band_pitch - $band_width) / 2.0}]
set m7_offset [expr {$space_middle - $m7_width - $m7_spacing / 2.0 - [um [$core xMin]]}]
set m7_offset [expr {fmod($m7_offset, $band_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $m7_offset

# Edge straps
# The band pattern leaves the strip between the last band and the core's
# east edge, where the writer's staging SRAMs stand, without M7 and M9
# straps; in run 07 their supply came over M5 and M6 from 10 um away and
# dropped 5.7% at those SRAMs. Each gap at a core edge that holds a pair gets
# an M7 pair in its middle, which the M8 straps feed.
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set pair_width [expr {2 * $m7_width + $m7_spacing}]
foreach gap [list [list $core_x0 [lindex $bands 0 0]] [list [lindex $bands end 1] $core_x1]] {
  lassign $gap x0 x1
  if {$x1 - $x0 < $pair_width + 2 * $m7_spacing} continue
  set offset [expr {($x0 + $x1 - $pair_width) / 2.0 - $core_x0}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $band_pitch -offset $offset -number_of_straps 1
  figure m7_edge_pair [format "%.3f to %.3f um" [expr {$core_x0 + $offset}] [expr {$core_x0 + $offset + $pair_width}]]
}

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $band_pitch -offset 2.0

# Vias
# Cuts between M6 and M7 and between M8 and M9 are spread to the pitch that
# the rule deck's via spacing needs; pdngen's default arrays are denser.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: the M5 straps over each SRAM land on its M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# No M7 power may enter a band
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
    foreach band $bands {
      lassign $band x0 x1
      if {[um [$wire xMin]] < $x1 && [um [$wire xMax]] > $x0} {
        error "pdn: M7 strap at x = [um [$wire xMin]] enters the band at $x0"
      }
    }
  }
}

save_picture $flow_build/floorplan_m7.png M7
save_stage $flow_build/2_5_pdn.odb
