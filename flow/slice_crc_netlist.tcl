# Slice signature ECO: the patched netlist's new cones in release 1.0's routed database, placed, clocked and stitched

source flow/common.tcl
source flow/eco_wires.tcl

# Files of the routing sessions from an earlier run
foreach name {5_5_eco_patched.odb 5_5_eco_changed.txt 5_5_eco_route.def 5_5_eco_guides.txt 5_5_eco_lefs.txt
    5_5_eco_regions.txt 5_5_eco_merged.odb 5_5_eco.odb} {
  file delete $flow_build/$name
}
file delete {*}[glob -nocomplain $flow_build/5_5_eco_wires_*.txt $flow_build/reports/5_5_eco_drc_*.rpt]
file mkdir $flow_build/reports
load_stage $flow_build/5_4_detail_route.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Each net's pins with their cells' masters and places, as flow/eco.tcl
# records them, so that the nets whose pins change or move can be found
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Cell area and utilization as flow/final.tcl counts them: cells, taps and
# macros over the core, fill and decap cells left out
proc utilization {block} {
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
  return [list $cell_area [expr {100.0 * ($cell_area + $fixed_area) / ([um [$core dx]] * [um [$core dy]])}]]
}

set start_utilization [utilization $block]
set before [net_pins $block]
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The last M7 band's west edge: the CRC network stays west of it, away
# from the staging SRAMs' IR drop at the east edge
set band_edge ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
  if {$band_edge eq "" || [$box xMin] > $band_edge} {
    set band_edge [$box xMin]
  }
}
if {$band_edge eq ""} {
  error "slice_crc: no M7 bands in the database"
}
figure slice_crc_last_band_um [format %.3f [um $band_edge]]

remove_fillers
routing_setup
global_route -start_incremental

# Patch
set patch_file [open $::env(SLICE_CRC_PATCH)]
set records [split [string trimright [read $patch_file] \n] \n]
close $patch_file

set nets {}
set group_of {}
set new_cells {}
set new_flops {}
set flop_clock {}
set reconnected {}
set unloaded {}
set existing {}
set ties 0
proc patch_net {name} {
  if {![dict exists $::nets $name]} {
    if {[$::block findNet $name] ne "NULL"} {
      error "slice_crc: net $name is already in the database"
    }
    dict set ::nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::nets $name]
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "slice_crc: no master $master_name for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "slice_crc: cell $name is already in the database"
  }
  return [odb::dbInst_create $::block $master $name]
}

foreach record $records {
  set fields [regexp -all -inline {\S+} $record]
  switch [lindex $fields 0] {
    net {
      lassign $fields kind name source
      switch $source {
        port {
          set bterm [$block findBTerm [lindex $fields 3]]
          if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "slice_crc: no net on port [lindex $fields 3]"
          }
          # Ports meet buffers first, so new loads go on the output of a
          # buffer that the port drives (ring_in_frame's went on the port
          # on run 15, which sign-off's port buffer check failed)
          set port_net [$bterm getNet]
          foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
              set output [[$iterm getInst] findITerm Y]
              if {[$output getNet] ne "NULL"} {
                set port_net [$output getNet]
                break
              }
            }
          }
          dict set nets $name $port_net
          dict set existing $name 1
        }
        register - macro {
          lassign [lrange $fields 3 4] inst_name pin
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL"} {
            error "slice_crc: no $source $inst_name in the database"
          }
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "slice_crc: $inst_name/$pin has no net"
          }
          dict set nets $name [$iterm getNet]
          dict set existing $name 1
        }
        tie {
          lassign [lrange $fields 3 4] master pin
          set tie [new_inst $master slice_crc_tie_$ties]
          [$tie findITerm $pin] connect [patch_net $name]
          lappend new_cells $tie
          dict set group_of $tie tie
          incr ties
        }
        default {
          error "slice_crc: unknown net source in '$record'"
        }
      }
    }
    cell {
      lassign $fields kind name master group
      # The CRC network's gates start at LVT. The release's synthesis maps
      # at RVT and its placement and tree stages' repair then sped up what
      # missed, which the ECO's cells skip; routed at RVT, the network's
      # seven XOR levels took 80 to 165 ps each at SS and missed by 189 ps.
      # Leakage recovery takes back what has slack.
      if {$group eq "signature"} {
        regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} master
      }
      set inst [new_inst $master $name]
      lappend new_cells $inst
      dict set group_of $inst $group
    }
    flop {
      lassign $fields kind name master group clock_kind clock_name
      set inst [new_inst $master $name]
      lappend new_cells $inst
      lappend new_flops $inst
      dict set group_of $inst $group
      dict set flop_clock $inst [list $clock_kind $clock_name]
    }
    pin {
      lassign $fields kind inst_name pin name
      set iterm [[$block findInst $inst_name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "slice_crc: $inst_name has no pin $pin"
      }
      $iterm connect [patch_net $name]
    }
    reconnect {
      lassign $fields kind inst_name pin name group
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "slice_crc: no register $inst_name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend unloaded [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect [patch_net $name]
      lappend reconnected $inst
      dict set group_of $inst $group
    }
    default {
      error "slice_crc: cannot read '$record' in $::env(SLICE_CRC_PATCH)"
    }
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      error "slice_crc: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Taps
# An existing net that the patch gives more than one new load gains one
# load alone, a buffer that drives the new loads, as the plan has it for
# the W data nets and the handshake. On the first routed ECO, the W data
# registers drove their own loads and up to five XOR gates over 10 to
# 20 um (22 fF, 350 ps of slew at SS), 220 ps of clock-to-output before
# the seven XOR levels, and the CRC missed setup by 189 ps.
set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
set taps 0
set tapped_loads 0
set tap_cells {}
dict for {name dummy} $existing {
  set net [dict get $nets $name]
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[dict exists $new_set [$iterm getInst]] && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} continue
  set master [expr {[llength $loads] > 4 ? "BUFx4f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set tap [new_inst $master slice_crc_tap_$taps]
  set tap_net [odb::dbNet_create $block slice_crc_tap_net_$taps]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  lappend new_cells $tap
  lappend tap_cells $tap
  dict set group_of $tap tap
  incr taps
  incr tapped_loads [llength $loads]
}
figure slice_crc_taps "$taps buffers for $tapped_loads new loads"
figure slice_crc_cells_copied [expr {[llength $new_cells] - [llength $new_flops] - $ties - $taps}]
figure slice_crc_flops_added [llength $new_flops]
figure slice_crc_registers_reconnected [llength $reconnected]

# Dead gates
# Only cells that lose their last load through the reconnections above go,
# and the sweep walks back from those nets alone, so cells that were
# already unloaded in the input stay. Nets are held by name, since a net
# can be destroyed while it is still pending.
set removed 0
set pending $unloaded
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0} continue
  set driver [net_driver $net]
  if {$driver eq ""} {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP|DHL|DLL)} [$master getName]]} continue
  set live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [load_count [$iterm getNet]] > 0} {
      set live 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {$live} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}
figure slice_crc_cells_removed $removed

# Placement targets
# New registers with existing bits of the same bus start at those bits'
# centre (the snapshot beside u_perf, the crossing beside u_status_cdc) and
# stay there. The other new cells settle at the mean of their nets' other
# pins. Nets of more than 40 pins (resets, enables) do not pull.
set position {}
set fixed {}
set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
set bus_pattern {^(.+?)\\?\[\d+\\?\](\$_\w+_)?$}
set buses {}
foreach inst [$block getInsts] {
  if {[regexp $bus_pattern [$inst getName] -> bus] && [string match SDFH* [[$inst getMaster] getName]]
      && ![dict exists $new_set $inst]} {
    dict lappend buses $bus $inst
  }
}
foreach inst $new_flops {
  set siblings {}
  if {[regexp $bus_pattern [$inst getName] -> bus] && [dict exists $buses $bus]} {
    set siblings [dict get $buses $bus]
  }
  if {[llength $siblings]} {
    set sum_x 0
    set sum_y 0
    foreach sibling $siblings {
      lassign [centre $sibling] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set position $inst [list [expr {$sum_x / [llength $siblings]}] [expr {$sum_y / [llength $siblings]}]]
    dict set fixed $inst 1
  }
}

foreach tap $tap_cells {
  set source [[$tap findITerm A] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set position $tap [centre [$iterm getInst]]
    }
  }
  foreach bterm [$source getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      dict set position $tap [list $x $y]
    }
  }
  if {![dict exists $position $tap]} {
    error "slice_crc: [$tap getName] has no driver"
  }
}

set pull_limit 40
set movable {}
foreach inst $new_cells {
  if {![dict exists $fixed $inst]} {
    lappend movable $inst
  }
}

# Start from the centre of the pins that each group's cells reach
set sums {}
foreach inst $movable {
  set group [dict get $group_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $pull_limit} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $new_set $other_inst]} {
        # New cells that stand already (the bus registers) and taps, at
        # the register or port that drives them, count as well
        if {[dict exists $position $other_inst]} {
          dict lappend sums $group [dict get $position $other_inst]
        }
        continue
      }
      lassign [centre $other_inst] x y
      dict lappend sums $group [list $x $y]
    }
  }
}
foreach inst $movable {
  set group [dict get $group_of $inst]
  if {![dict exists $sums $group]} {
    error "slice_crc: the $group cells reach no placed cell"
  }
  set points [dict get $sums $group]
  set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
  dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set west_limit [expr {$band_edge - [dbu 2.0]}]
for {set pass 0} {$pass < 60} {incr pass} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set terminals [$net getITerms]
      if {[llength $terminals] > $pull_limit} continue
      foreach other $terminals {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $position $other_inst]} {
          lassign [dict get $position $other_inst] x y
        } elseif {[dict exists $new_set $other_inst]} {
          continue
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr weight
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr weight
        }
      }
    }
    if {$weight} {
      set x [expr {round($sum_x / $weight)}]
      set y [expr {round($sum_y / $weight)}]
      if {[dict get $group_of $inst] eq "signature"} {
        set x [expr {min($x, $west_limit)}]
      }
      dict set position $inst [list $x $y]
    }
  }
}

# Spreading and legalization with every old cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The cones collapse onto a few points in the relaxation above, and the
# legalizer alone then scattered them in rings (6% more wire on the whole
# design and 11 um mean moves on the database before routing). The
# global placer spreads them first, by wirelength. The bus registers go
# back beside their buses afterwards: held in place during the spreading,
# 32 flops on one spot kept the placer from converging (GPL-0305).
global_placement -skip_initial_place -skip_io -density 0.9 -pad_left $cell_padding -pad_right $cell_padding
foreach inst [dict keys $fixed] {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
set spread {}
foreach inst $new_cells {
  dict set spread $inst [centre $inst]
}

# New cells are legalized with the strip east of the limit blocked, which
# goes again once the cells stand. The strip holds the staging SRAMs and
# the W port registers, so no new cell is wanted there. A region instead
# of the blockage stopped the legalizer (signal 11 in its padding check).
set core_box [$block getCoreArea]
set blockages [list [odb::dbBlockage_create $block $west_limit [$core_box yMin] [$core_box xMax] [$core_box yMax]]]

# Clock wires on M1 and M2 are blocked as well. They keep their shapes, and
# pins that the legalizer put under them were left shorted to the leaf
# nets (4 violations after 13 passes, all of them so).
set margin [dbu 0.1]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      set box [list $x $y $x $y]
    } else {
      if {[[lindex $shape 0] getName] ni {M1 M2}} continue
      set box [lrange $shape 1 4]
    }
    lassign $box x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
}
figure slice_crc_placement_blockages [llength $blockages]

# One gate found no site within the legalizer's default reach (DPL-0036,
# slice_crc_gate_128454, after the port loads moved onto the port buffers),
# so it is tried again with four times the reach
if {[catch {detailed_placement} message]} {
  puts "slice_crc: $message, legalized again with a longer reach"
  detailed_placement -max_displacement {2000 400}
}

# Clock
# Each group of up to 8 new flops within 20 um, at their legal places, gets
# a leaf buffer of its own, driven from the input net of the nearest
# existing leaf buffer under the same clock gate or port. No existing leaf
# net gains or loses a pin, so no existing register's clock wire changes.
# Groups of 16 within 30 um, formed before the flops were spread, reached
# 61 to 78 ps of clock slew at 29 flops on run 15's first routed ECO against
# the 60 ps bound, and the release's repair moved those flops onto existing
# leaves.
foreach inst $new_flops {
  dict set position $inst [centre $inst]
}
proc spread {insts} {
  set xs [lmap inst $insts {lindex [dict get $::position $inst] 0}]
  set ys [lmap inst $insts {lindex [dict get $::position $inst] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_group {insts size limit} {
  if {[llength $insts] <= $size && [spread $insts] <= $limit} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [dict get $::position $inst] 0}]
  set ys [lmap inst $insts {lindex [dict get $::position $inst] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [dict get $::position $inst] $axis]}]] {
    lindex $entry 0
  }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $limit] \
    [split_group [lrange $sorted $half end] $size $limit]]
}

set by_clock {}
foreach inst $new_flops {
  dict lappend by_clock [dict get $flop_clock $inst] $inst
}
set clock_groups {}
set clock_buffers {}
set buffer_index 0
dict for {clock flops} $by_clock {
  lassign $clock clock_kind clock_name
  if {$clock_kind eq "port"} {
    set root [[$block findBTerm $clock_name] getNet]
  } else {
    set gate [$block findInst $clock_name]
    if {$gate eq "NULL"} {
      error "slice_crc: no clock gate $clock_name in the database"
    }
    set root [[$gate findITerm GCLK] getNet]
  }
  set candidates {}
  foreach leaf [tree_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL" || [llength [register_clock_pins [$input getNet]]]} continue
    lappend candidates [$driver getInst]
  }
  if {![llength $candidates]} {
    error "slice_crc: no leaf buffer under $clock_kind $clock_name"
  }
  foreach group [split_group $flops 8 [dbu 20.0]] {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [dict get $position $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best ""
    foreach candidate $candidates {
      lassign [centre $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set buffer [new_inst [[$best getMaster] getName] slice_crc_clock_$buffer_index]
    set leaf [odb::dbNet_create $block slice_crc_clock_net_$buffer_index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach inst $group {
      [$inst findITerm CLK] connect $leaf
    }
    lappend new_cells $buffer
    lappend clock_buffers $buffer
    dict set group_of $buffer [dict get $group_of [lindex $group 0]]
    dict set position $buffer [list $x $y]
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] \
      [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend clock_groups $group
    figure slice_crc_clock_$buffer_index [format "%s for %d flops of %s %s, from the input of %s %.1f um away" \
      [[$best getMaster] getName] [llength $group] $clock_kind $clock_name [$best getName] [um $best_distance]]
    incr buffer_index
  }
}


# The leaf buffers are legalized alone, the other new cells locked too
set placed_new {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clock_buffers} {
    $inst setPlacementStatus LOCKED
    lappend placed_new $inst
  }
}
detailed_placement
foreach inst [concat $locked $placed_new] {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement

set worst 0
set worst_inst ""
set total 0
foreach inst $new_cells {
  if {![dict exists $spread $inst]} continue
  lassign [dict get $spread $inst] x y
  lassign [centre $inst] legal_x legal_y
  set displacement [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
  incr total $displacement
  if {$displacement > $worst} {
    set worst $displacement
    set worst_inst [$inst getName]
  }
}
set mean_displacement [um [expr {$total / [llength $new_cells]}]]
figure slice_crc_largest_displacement [format "%.2f um (%s)" [um $worst] $worst_inst]
figure slice_crc_mean_displacement [format "%.2f um" $mean_displacement]

set east {}
foreach inst $new_cells {
  if {[dict get $group_of $inst] eq "signature" && [[$inst getBBox] xMax] > $band_edge} {
    lappend east [$inst getName]
  }
}
if {[llength $east]} {
  error "slice_crc: [llength $east] cells of the CRC network lie east of x = [um $band_edge] um, the first [lindex $east 0]"
}

# Scan chains
# Each chain is traced from its scan_in port. A link from one flop to the
# next is entered at the pin on the first flop's QN net that leads to the
# next SI, so the link's hold buffers travel with the flop that they feed.
proc link_targets {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Walk back from a scan input through buffers that feed nothing else
proc link_entry {sink} {
  set entry $sink
  while {1} {
    set net [$entry getNet]
    if {[load_count $net] != 1} {
      return $entry
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $entry
    }
    set entry [[$driver getInst] findITerm A]
  }
}

set chains {}
set sources {}
set tails {}
set lasts {}
set entries {}
set predecessors {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set found [link_targets $net]
    if {[llength $found] != 1} {
      error "slice_crc: chain $chain forks or stops after [llength $order] flops"
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$chain\]"} {
        error "slice_crc: chain $chain ends on [$target getName]"
      }
      dict set tails $chain [link_entry [[[net_driver [$target getNet]] getInst] findITerm A]]
      dict set lasts $chain [lindex $order end]
      break
    }
    if {![llength $order]} {
      dict set sources $chain [[$target findITerm SI] getNet]
      dict set entries $target [$target findITerm SI]
      dict set predecessors $target source
    } else {
      dict set entries $target [link_entry [$target findITerm SI]]
      dict set predecessors $target [lindex $order end]
    }
    lappend order $target
    set net [[$target findITerm QN] getNet]
  }
  lappend chains $order
}
set chain_count [llength $chains]
if {!$chain_count} {
  error "slice_crc: no scan chain found from scan_in\[0\]"
}
figure slice_crc_chains_traced $chain_count

# New flops join a chain of their own clock: each clock group goes in
# after the existing flop nearest to it, in nearest-neighbour order
proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      ICG* {set net [[$inst findITerm CLK] getNet]}
      BUF* - HB* - INV* - CKINV* {set net [[$inst findITerm A] getNet]}
      default {return ""}
    }
  }
  return ""
}

set chain_clocks [lmap order $chains {clock_port [[lindex $order 0] findITerm CLK]}]
foreach group $clock_groups {
  set clock [clock_port [[lindex $group 0] findITerm CLK]]
  set best ""
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $chain_clocks $chain] ne $clock} continue
    set order [lindex $chains $chain]
    for {set at 0} {$at < [llength $order]} {incr at} {
      set flop [lindex $order $at]
      if {[string match *stage1_q* [$flop getName]]} continue
      foreach inst $group {
        set d [distance $flop $inst]
        if {$best eq "" || $d < $best_distance} {
          set best [list $chain $at]
          set best_distance $d
          set first $inst
        }
      }
    }
  }
  if {$best eq ""} {
    error "slice_crc: no chain on $clock for [[lindex $group 0] getName]"
  }
  lassign $best chain at
  set anchor [lindex $chains $chain $at]
  set path [list $first]
  set left [lsearch -all -inline -not -exact $group $first]
  while {[llength $left]} {
    set nearest ""
    foreach inst $left {
      set d [distance [lindex $path end] $inst]
      if {$nearest eq "" || $d < $nearest_distance} {
        set nearest $inst
        set nearest_distance $d
      }
    }
    lappend path $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
  }
  foreach inst $path {
    dict set entries $inst [$inst findITerm SI]
  }
  lset chains $chain [linsert [lindex $chains $chain] [expr {$at + 1}] {*}$path]
  figure slice_crc_scan_group [format "%d flops on %s into chain %d after %s" [llength $path] $clock $chain [$anchor getName]]
}

# Core chains are cut again at their seams, so that they differ by one
# flop at most. The chains run from west to east, each ending near the
# next one's start, so the flops at a seam pass from one chain's tail to
# the next one's head. Of the cuts that balance the chains, the one that
# moves the fewest flops and ends no chain on a synchronizer's first stage
# is taken.
set core_chains [lsearch -all -exact $chain_clocks clk]
if {$core_chains ne [lsearch -all [lrepeat [llength $core_chains] x] x]} {
  error "slice_crc: the clk chains are not the first ones"
}
set core [lrange $chains 0 [expr {[llength $core_chains] - 1}]]
set sequence [concat {*}$core]
set total [llength $sequence]
set core_count [llength $core]
set base [expr {$total / $core_count}]
set extra [expr {$total % $core_count}]
set best ""
for {set mask 0} {$mask < (1 << $core_count)} {incr mask} {
  set ones 0
  for {set bit 0} {$bit < $core_count} {incr bit} {
    incr ones [expr {($mask >> $bit) & 1}]
  }
  if {$ones != $extra} continue
  set cuts {}
  set at 0
  set moved 0
  set old_at 0
  set valid 1
  for {set chain 0} {$chain < $core_count - 1} {incr chain} {
    incr at [expr {$base + (($mask >> $chain) & 1)}]
    incr old_at [llength [lindex $core $chain]]
    incr moved [expr {abs($at - $old_at)}]
    if {[string match *stage1_q* [[lindex $sequence [expr {$at - 1}]] getName]]} {
      set valid 0
    }
    lappend cuts $at
  }
  if {[string match *stage1_q* [[lindex $sequence end] getName]]} {
    set valid 0
  }
  if {$valid && ($best eq "" || $moved < $best_moved)} {
    set best $cuts
    set best_moved $moved
  }
}
if {$best eq ""} {
  error "slice_crc: no balanced cut of the core chains avoids a synchronizer's first stage"
}
set from 0
set balanced {}
foreach cut [concat $best [list $total]] {
  lappend balanced [lrange $sequence $from [expr {$cut - 1}]]
  set from $cut
}
set chains [concat $balanced [lrange $chains [llength $core_chains] end]]
figure slice_crc_flops_across_seams $best_moved

# Relink: the entry pin of every flop whose predecessor changed goes onto
# the new predecessor's QN net, and a tail whose last flop changed onto the
# new last one's. Other links are not touched.
set stitched 0
set relinked 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous source
  foreach flop [lindex $chains $chain] {
    set entry [dict get $entries $flop]
    set net [expr {$previous eq "source" ? [dict get $sources $chain] : [[$previous findITerm QN] getNet]}]
    if {![dict exists $predecessors $flop]} {
      $entry connect $net
      incr stitched
    } elseif {[dict get $predecessors $flop] ne $previous} {
      $entry disconnect
      $entry connect $net
      incr relinked
    }
    set previous $flop
  }
  if {[dict get $lasts $chain] ne $previous} {
    set tail [dict get $tails $chain]
    $tail disconnect
    $tail connect [[$previous findITerm QN] getNet]
    incr relinked
  }
}
figure slice_crc_scan_flops_stitched $stitched
figure slice_crc_scan_links_changed $relinked

# Scan enable from the nearest existing scan flop
foreach inst $new_flops {
  set best ""
  foreach chain $chains {
    foreach flop $chain {
      if {[dict exists $new_set $flop]} continue
      set d [distance $flop $inst]
      if {$best eq "" || $d < $best_distance} {
        set best $flop
        set best_distance $d
      }
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  lappend lengths [llength $order]
  if {[string match *stage1_q* [[lindex $order end] getName]]} {
    error "slice_crc: chain $chain ends on the first stage [[lindex $order end] getName]"
  }
}
figure slice_crc_chain_lengths [join $lengths " "]
global_connect

global_route -end_incremental \
  -congestion_report_file $flow_build/reports/congestion_slice_crc.rpt

# Changed nets, as flow/eco.tcl finds them: new or gone, with a pin whose
# cell changed or moved, or without the wire they had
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
set gone 0
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    lappend changed $name
    incr gone
  }
}

# Wires over the new pins
# Held wires of other nets lie over the new cells' pins, where the fill
# stood. With every other wire held, 160 shorts on M2 were left after 20
# passes (the routed database before the release's ECO as input); with
# every net that crossed a new pin on M1 or M2 routed again, the ECO routed
# clean but 3,409 held nets lost their wires (run 14). Those that stand in
# a pin's way lose them now: a net with M1 or a V1 via within a spacing of
# a new pin, and, where every M2 track over a pin is taken by held metal
# (wires, V1 and V2 vias) within a via's reach of it, the nets on the track
# over it that free it at the least cost. Clock nets keep theirs, since no
# existing register's clock wire may change; legalization kept the new
# cells off their M1 and M2 wires. SLICE_CRC_CLEAR=crossing takes run 14's
# rule back.
set clear_rule [expr {[info exists ::env(SLICE_CRC_CLEAR)] ? $::env(SLICE_CRC_CLEAR) : "blocking"}]
if {$clear_rule ni {blocking crossing}} {
  error "slice_crc: SLICE_CRC_CLEAR is $clear_rule, not blocking or crossing"
}
set bin [dbu 2.0]
set spacing [dbu 0.018]
set reach [dbu 0.040]
set margin [expr {$clear_rule eq "crossing" ? [dbu 0.15] : $reach}]
# The M2 tracks repeat with each row, 36 nm apart with wider steps at the
# rails, so they are looked up in their list
set m2_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
set m2_tracks [lsort -integer -unique [$m2_grid getGridY]]
if {[llength $m2_tracks] < 2} {
  error "slice_crc: no M2 tracks"
}
set track_pitch [dbu 0.036]
set pins {}
set bins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set index [llength $pins]
    lappend pins $pin
    lassign $pin x1 y1 x2 y2
    for {set bx [expr {($x1 - $margin) / $bin}]} {$bx <= ($x2 + $margin) / $bin} {incr bx} {
      for {set by [expr {($y1 - $margin) / $bin}]} {$by <= ($y2 + $margin) / $bin} {incr by} {
        dict lappend bins "$bx $by" $index
      }
    }
  }
}

# The new cells' own metal on M1 and M2 (obstructions, flops' M2 among
# them). The router takes held wires and cell metal alike as fixed and
# checks neither against the other, and run 15's GDS had 45 shorts of held
# nets to new cells, most to the inside of the new flops.
set obstructions {}
set obstruction_bins {}
foreach inst $new_cells {
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "slice_crc: [$inst getName] stands in orientation $orient"
  }
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
    lassign [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] x1 y1 x2 y2
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    set box [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
    set index [llength $obstructions]
    lappend obstructions [list [$layer getName] {*}$box]
    lassign $box x1 y1 x2 y2
    for {set bx [expr {($x1 - $spacing) / $bin}]} {$bx <= ($x2 + $spacing) / $bin} {incr bx} {
      for {set by [expr {($y1 - $spacing) / $bin}]} {$by <= ($y2 + $spacing) / $bin} {incr by} {
        dict lappend obstruction_bins "$bx $by" $index
      }
    }
  }
}
figure slice_crc_new_cell_metal_shapes [llength $obstructions]
proc obstruction_hit {layers x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      if {![dict exists $::obstruction_bins "$bx $by"]} continue
      foreach index [dict get $::obstruction_bins "$bx $by"] {
        lassign [lindex $::obstructions $index] layer ox1 oy1 ox2 oy2
        if {$layer in $layers && $x1 < $ox2 + $::spacing && $ox1 - $::spacing < $x2
            && $y1 < $oy2 + $::spacing && $oy1 - $::spacing < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}
set obstruction_conflicts 0

# Held shapes near each pin: conflicts on M1 and V1, and what takes M2
# tracks over it
proc pins_near {x1 y1 x2 y2} {
  set found {}
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      if {[dict exists $::bins "$bx $by"]} {
        foreach index [dict get $::bins "$bx $by"] {
          dict set found $index 1
        }
      }
    }
  }
  return [dict keys $found]
}
set changed_names {}
foreach name $changed {
  dict set changed_names $name 1
}
set to_clear {}
set track_users {}
set clock_conflicts 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed_names [$net getName]]} continue
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set layer V[string range [[$via getBottomLayer] getName] 1 end]
      set half [expr {$clear_rule eq "crossing" ? 0 : $track_pitch / 2}]
      set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    } else {
      set layer [[lindex $shape 0] getName]
      set box [lrange $shape 1 4]
    }
    if {$clear_rule eq "crossing"} {
      if {$layer ni {M1 M2 V1 V2} || $clock} continue
      foreach index [pins_near {*}$box] {
        lassign [lindex $pins $index] x1 y1 x2 y2
        lassign $box sx1 sy1 sx2 sy2
        if {$sx1 < $x2 + $margin && $x1 - $margin < $sx2 && $sy1 < $y2 + $margin && $y1 - $margin < $sy2} {
          dict set to_clear [$net getName] 1
        }
      }
      continue
    }
    if {$layer ni {M1 V1 M2 V2}} continue
    lassign $box sx1 sy1 sx2 sy2
    set layers [dict get {M1 M1 V1 {M1 M2} M2 M2 V2 M2} $layer]
    if {[obstruction_hit $layers {*}$box]} {
      if {$clock} {
        incr clock_conflicts
      } elseif {![dict exists $to_clear [$net getName]]} {
        dict set to_clear [$net getName] 1
        incr obstruction_conflicts
      }
    }
    foreach index [pins_near {*}$box] {
      lassign [lindex $pins $index] x1 y1 x2 y2
      if {$layer in {M1 V1} && $sx1 < $x2 + $spacing && $x1 - $spacing < $sx2
          && $sy1 < $y2 + $spacing && $y1 - $spacing < $sy2} {
        if {$clock} {
          incr clock_conflicts
        } else {
          dict set to_clear [$net getName] 1
        }
      }
      if {$layer in {M2 V1 V2} && $sx1 < $x2 + $reach && $x1 - $reach < $sx2} {
        dict lappend track_users $index [list [$net getName] $clock $sy1 $sy2]
      }
    }
  }
}
set blocked_pins 0
set clock_blocked 0
dict for {index users} $track_users {
  lassign [lindex $pins $index] x1 y1 x2 y2
  set first [expr {[lsearch -integer -sorted -bisect $m2_tracks [expr {$y1 - 1}]] + 1}]
  set last [lsearch -integer -sorted -bisect $m2_tracks $y2]
  set choices {}
  set free 0
  for {set track $first} {$track <= $last} {incr track} {
    set y [lindex $m2_tracks $track]
    set names {}
    set clocked 0
    foreach user $users {
      lassign $user name clock sy1 sy2
      if {$sy1 <= $y && $y <= $sy2} {
        dict set names $name 1
        set clocked [expr {$clocked || $clock}]
      }
    }
    if {![dict size $names]} {
      set free 1
      break
    }
    if {!$clocked} {
      lappend choices [dict keys $names]
    }
  }
  if {$free || $first > $last} continue
  incr blocked_pins
  if {![llength $choices]} {
    incr clock_blocked
    continue
  }
  set best ""
  set best_cost 1000000
  foreach names $choices {
    set cost 0
    foreach name $names {
      if {![dict exists $to_clear $name]} {
        incr cost
      }
    }
    if {$cost < $best_cost} {
      set best $names
      set best_cost $cost
    }
  }
  foreach name $best {
    dict set to_clear $name 1
  }
}
set cleared 0
foreach name [dict keys $to_clear] {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  lappend changed $name
  incr cleared
}
if {$clock_conflicts || $clock_blocked} {
  error "slice_crc: clock wires conflict with new pins ($clock_conflicts shapes on M1 and V1, $clock_blocked pins blocked on M2)"
}
figure slice_crc_nets_changed [llength $changed]
figure slice_crc_nets_unwired $unwired
figure slice_crc_nets_removed $gone
figure slice_crc_nets_cleared "$cleared ($clear_rule rule, $blocked_pins pins blocked on M2,\
 $obstruction_conflicts on new cells' own metal)"

# Cells added, removed and resized against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] start_master location orient
  if {$start_master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set fill_removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL" && [regexp {^(FILLER|DECAP)} [lindex $entry 0]]} {
    incr fill_removed
  }
}
set utilization [utilization $block]
figure slice_crc_cells_added $added
figure slice_crc_cells_resized $resized
figure slice_crc_cells_moved $moved
figure slice_crc_cell_area_um2 [format "%.1f before, %.1f after" [lindex $start_utilization 0] [lindex $utilization 0]]
figure slice_crc_utilization_pct [format "%.1f before, %.1f after" [lindex $start_utilization 1] [lindex $utilization 1]]
if {$moved} {
  error "slice_crc: $moved existing cells moved"
}

save_stage $flow_build/5_5_eco_patched.odb
set file [open $flow_build/5_5_eco_changed.txt w]
puts $file [join $changed \n]
close $file

set report [open $flow_build/reports/slice_crc_netlist.rpt w]
puts $report "Slice signature ECO on [file normalize $::env(SLICE_CRC_INPUT)]"
puts $report ""
set diff [open $::env(SLICE_CRC_DIFF_REPORT)]
puts -nonewline $report [read $diff]
close $diff
puts $report ""
foreach {label value} [list \
    "cells added" "$added: [llength $new_flops] flops, $buffer_index leaf clock buffers, $ties ties, $taps taps,\
 [expr {[llength $new_cells] - [llength $new_flops] - $buffer_index - $ties - $taps}] gates" \
    "cells removed" "$removed dead gates, $fill_removed fill and decap cells" \
    "cells resized" $resized \
    "existing cells moved" $moved \
    "registers reconnected" [llength $reconnected] \
    "nets changed" "[llength $changed] ($gone removed, $unwired unwired by the global route,\
 $cleared cleared over new pins)" \
    "legalization moves" [format "largest %.2f um (%s), mean %.2f um" [um $worst] $worst_inst $mean_displacement] \
    "utilization" [format "%.1f%% before, %.1f%% after (%.1f and %.1f um2 of cells)" [lindex $start_utilization 1] \
      [lindex $utilization 1] [lindex $start_utilization 0] [lindex $utilization 0]] \
    "scan chains" [join $lengths " "] \
    "flops across seams" $best_moved \
    "new flops stitched" $stitched \
    "scan links changed" $relinked] {
  puts $report [format "%-24s %s" $label $value]
}
close $report
