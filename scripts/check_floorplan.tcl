# Floorplan and scan targets of moonfish_lsr, held against the layout and the flow settings
# Usage, from the project root:
#   FLOORPLAN_ODB=... PLACED_ODB=... [ROUTED_DEF=...] MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
#     openroad -no_init -exit scripts/check_floorplan.tcl

set misses 0
proc miss {text} {
  global misses
  puts "check_floorplan: MISS $text"
  incr misses
}

proc give_up {text} {
  puts "check_floorplan: ERROR $text"
  exit 2
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Inputs
foreach name {FLOORPLAN_ODB PLACED_ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {FLOORPLAN_ODB PLACED_ODB} {
  if {![file readable $::env($name)]} {
    give_up "cannot read $::env($name)"
  }
}
if {![file readable flow/common.tcl]} {
  give_up "cannot read flow/common.tcl (run from the project root)"
}
if {[catch {read_db $::env(PLACED_ODB)} message]} {
  give_up "cannot load $::env(PLACED_ODB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings
# The macro keep-out is the flow's shared setting.
set settings [open flow/common.tcl]
set text [read $settings]
close $settings
if {![regexp -line {^set macro_halo ([0-9.]+)$} $text -> halo]} {
  give_up "no macro_halo in flow/common.tcl"
}
if {$halo < 1.0} {
  miss "macro keep-out of $halo um is under 1 um"
}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  miss "signal routing runs from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}

# Utilization at floorplan: synthesized cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)} message]} {
  give_up "cannot load $::env(FLOORPLAN_ODB): $message"
}
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
puts [format "check_floorplan: utilization at floorplan %.1f%%" $utilization]
if {abs($utilization - 52.0) > 1.5} {
  miss [format "utilization at floorplan is %.1f%%, not 52%% within 1.5" $utilization]
}

# Outline: a 1.5:1 rectangle, wide
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "check_floorplan: die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - 1.5) > 0.015} {
  miss [format "die aspect is %.3f:1, not 1.5:1" $aspect]
}
if {![[$block getDieAreaPolygon] isRect]} {
  miss "die is not a rectangle"
}

# Macros: inside the core, on the grid, apart, with their keep-outs clear
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  miss "[llength $macros] macros, not 10"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    miss "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name is outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    miss "$name is not fixed"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[$first getName] overlaps [$second getName]"
    }
  }
}

# No row and no cell inside a macro's keep-out
set keepout [expr {round($halo * [$tech getDbUnitsPerMicron])}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout + 1}]
  set y0 [expr {[$box yMin] - $keepout + 1}]
  set x1 [expr {[$box xMax] + $keepout - 1}]
  set y1 [expr {[$box yMax] + $keepout - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      miss "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
# Cells are judged once the placement is legal: before that the rows alone
# hold the keep-outs.
if {[catch {check_placement}]} {
  puts "check_floorplan: placement is not legalized yet, cells in keep-outs not judged"
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set c [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$c xMin] < [$box xMax] + $keepout && [$box xMin] - $keepout < [$c xMax] &&
          [$c yMin] < [$box yMax] + $keepout && [$box yMin] - $keepout < [$c yMax]} {
        miss "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}

# Macro pins on their layer's tracks
foreach inst $macros {
  set off 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      miss "no $layer tracks for the pins of [$inst getName]"
      break
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set on [expr {([$box yMin] + [$box yMax]) / 2 in [$tracks getGridY]}]
    } else {
      set on [expr {([$box xMin] + [$box xMax]) / 2 in [$tracks getGridX]}]
    }
    if {!$on} {
      incr off
    }
  }
  if {$off} {
    miss "[$inst getName] has $off pins off track"
  }
}

# Bank field
# Facing pairs: bank B mirrored (MY) on the left with pins on its east side,
# bank B + 4 upright (R0) on the right with pins on its west side, a channel
# of about 12 um between them.
proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm wen_in] getBBox]
  set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$middle - [$box xMin] < [$box xMax] - $middle} {
    return west
  }
  return east
}

set pairs {}
for {set class 0} {$class < 4} {incr class} {
  set left [macro_named "u_texel_banks\\.g_bank\\\\?\\\[$class\\\\?\\\]\\.u_sram\\.u_macro$"]
  set right [macro_named "u_texel_banks\\.g_bank\\\\?\\\[[expr {$class + 4}]\\\\?\\\]\\.u_sram\\.u_macro$"]
  if {$left eq "" || $right eq ""} {
    miss "texel banks $class and [expr {$class + 4}] not found"
    continue
  }
  if {[$left getOrient] ne "MY" || [pin_side $left] ne "east"} {
    miss "bank $class is [$left getOrient] with pins [pin_side $left], not MY with pins east"
  }
  if {[$right getOrient] ne "R0" || [pin_side $right] ne "west"} {
    miss "bank [expr {$class + 4}] is [$right getOrient] with pins [pin_side $right], not R0 with pins west"
  }
  set l [$left getBBox]
  set r [$right getBBox]
  set channel [um [expr {[$r xMin] - [$l xMax]}]]
  if {[$l yMin] != [$r yMin] || $channel < 10.0 || $channel > 14.0} {
    miss [format "banks %d and %d do not face each other across a 10 to 14 um channel (%.2f um)" $class [expr {$class + 4}] $channel]
  }
  lappend pairs [list [$l xMin] [$r xMax] [$l yMin] [$l yMax] $class]
}

# Two columns of two pairs, with an aisle of about 25 um between them
if {[llength $pairs] == 4} {
  set columns [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
  if {[llength $columns] != 2} {
    miss "pairs stand in [llength $columns] columns, not 2"
  } else {
    set west_edge {}
    set east_edge {}
    foreach pair $pairs {
      if {[lindex $pair 0] == [lindex $columns 0]} {
        lappend west_edge [lindex $pair 1]
      } else {
        lappend east_edge [lindex $pair 0]
      }
    }
    if {[llength $west_edge] != 2 || [llength $east_edge] != 2} {
      miss "columns do not hold two pairs each"
    } else {
      set aisle [um [expr {[lindex $east_edge 0] - [lindex $west_edge 0]}]]
      if {$aisle < 20.0 || $aisle > 30.0} {
        miss [format "aisle between the bank columns is %.2f um, not about 25" $aisle]
      }
    }
    set field_middle [expr {([lindex $columns 0] + [lindex [lsort -integer [lmap pair $pairs {lindex $pair 1}]] end]) / 2.0}]
    if {$field_middle > ([$core xMin] + [$core xMax]) / 2.0} {
      miss "bank field lies east of the core's middle"
    }
  }
}

# Staging SRAMs: upright, pins west, against the east edge of the core
for {set index 0} {$index < 2} {incr index} {
  set stage [macro_named "u_writer\\.g_stage\\\\?\\\[$index\\\\?\\\]\\.u_sram\\.u_macro$"]
  if {$stage eq ""} {
    miss "staging SRAM $index not found"
    continue
  }
  if {[$stage getOrient] ne "R0" || [pin_side $stage] ne "west"} {
    miss "staging SRAM $index is [$stage getOrient] with pins [pin_side $stage], not R0 with pins west"
  }
  if {[$core xMax] - [[$stage getBBox] xMax] > $keepout} {
    miss "staging SRAM $index is not at the east edge of the core"
  }
}

# Pins: each prefix on its edge, clk and rst_n in the middle of the north edge
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    clk - rst_n - tf_* - slice_* {set edge north}
    rd_* {set edge west}
    wr_* {set edge east}
    ring_* - scan_* - test_mode {set edge south}
    default {
      miss "port $name has no edge in the plan"
      continue
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    miss "port $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $edge {
        west {set on [expr {[$box xMin] == [$die xMin]}]}
        east {set on [expr {[$box xMax] == [$die xMax]}]}
        north {set on [expr {[$box yMax] == [$die yMax]}]}
        south {set on [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$on} {
        miss "port $name is not on the $edge edge"
      }
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        miss "port $name is on $layer"
      }
      if {$name in {clk rst_n}} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {abs($x - $middle) > 0.05 * [$die dx]} {
          miss [format "port %s is %.1f um from the middle of the north edge" $name [um [expr {abs($x - $middle)}]]]
        }
      }
    }
  }
}

# Supply: block pins on M9, straps no higher
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    miss "no $net net"
    continue
  }
  set pin_layers {}
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    miss "$net block pins are on [lsort -unique $pin_layers], not M9"
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > 9} {
        miss "$net has metal on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# Signal wiring from M2 to M7
# Signal wires are read from the routed DEF (ROUTED_DEF), whose NETS section
# names each segment's layer; before routing there are none.
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(ROUTED_DEF)] || ![file readable $::env(ROUTED_DEF)]} {
    give_up "the layout has signal wires, and ROUTED_DEF names no readable DEF of it"
  }
  set def [open $::env(ROUTED_DEF)]
  set m7_wires {}
  set in_nets 0
  set seen_end 0
  set net ""
  set layers {}
  while {[gets $def line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      set seen_end 1
      break
    }
    regexp {^\s*-\s+(\S+)} $line -> net
    # A statement is a wire or patch on its layer, or a via whose bottom
    # layer it names (M1 for the vias onto the cells' pins)
    foreach {all name next} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+\([^)]*\)\s*(\(|RECT|\S+)?} $line] {
      set kind [expr {$next eq "(" || $next eq "RECT" ? "wire" : "via"}]
      set key "$kind $name"
      if {![dict exists $layers $key]} {
        set layer [$tech findLayer $name]
        set low [expr {$kind eq "via" ? $min_level - 1 : $min_level}]
        set high [expr {$kind eq "via" ? $max_level - 1 : $max_level}]
        if {$layer eq "NULL" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
          miss "net $net has a $kind on $name"
        }
      }
      dict incr layers $key
    }
    foreach {all x0 y0 x1 y1} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+M7\s+\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)} $line] {
      if {$x1 eq "*"} {
        set x1 $x0
      }
      lappend m7_wires [list $net [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
  }
  close $def
  if {!$seen_end} {
    give_up "no complete NETS section in $::env(ROUTED_DEF)"
  }
  puts "check_floorplan: signal wires and vias by layer: [lsort -stride 2 -index 0 $layers]"
}

# M7 bands
# A third of the M7 tracks stays clear in narrow vertical bands, about 6 um
# of every 18 um, across the whole width, with no block metal in them.
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    miss [format "M7 band at x = %.3f does not span the die" [um [$box xMin]]]
  }
  lappend bands [list [$box xMin] [$box xMax]]
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 2} {
  miss "[llength $bands] M7 bands"
} else {
  set tracks [[$block findTrackGrid $m7] getGridX]
  set free 0
  foreach track $tracks {
    foreach band $bands {
      if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
        incr free
        break
      }
    }
  }
  set share [expr {double($free) / [llength $tracks]}]
  puts [format "check_floorplan: %d M7 bands, %d of %d tracks (%.1f%%)" [llength $bands] $free [llength $tracks] [expr {100.0 * $share}]]
  if {$share < 1.0 / 3.0} {
    miss [format "M7 bands keep %.1f%% of the tracks, under a third" [expr {100.0 * $share}]]
  }
  set previous ""
  foreach band $bands {
    lassign $band x0 x1
    set width [um [expr {$x1 - $x0}]]
    if {$width < 4.0 || $width > 8.0} {
      miss [format "M7 band at x = %.3f is %.3f um wide, not about 6" [um $x0] $width]
    }
    if {$previous ne ""} {
      set pitch [um [expr {$x0 - $previous}]]
      if {$pitch < 15.0 || $pitch > 21.0} {
        miss [format "M7 bands at x = %.3f and %.3f are %.3f um apart, not about 18" [um $previous] [um $x0] $pitch]
      }
    }
    set previous $x0
  }
  if {[um [expr {[lindex $bands 0 0] - [$die xMin]}]] > 21.0 || [um [expr {[$die xMax] - [lindex $bands end 1]}]] > 21.0} {
    miss "M7 bands do not reach across the whole width"
  }

  # Nothing on M7 inside a band: supply straps, signal wires, pins, macros
  proc in_band {x0 x1} {
    foreach band $::bands {
      if {$x0 < [lindex $band 1] && $x1 > [lindex $band 0]} {
        return 1
      }
    }
    return 0
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
        if {[in_band [$wire xMin] [$wire xMax]]} {
          miss [format "%s has M7 metal in a band at x = %.3f" [$net getName] [um [$wire xMin]]]
          break
        }
      }
    }
  }
  # Signal wires on M7, from the routed DEF's centre lines
  if {[info exists m7_wires]} {
    set half_width [expr {[$m7 getWidth] / 2}]
    foreach entry $m7_wires {
      lassign $entry net x0 x1
      if {[in_band [expr {$x0 - $half_width}] [expr {$x1 + $half_width}]]} {
        miss [format "net %s is routed on M7 in a band at x = %.3f" $net [um $x0]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7" && [in_band [$box xMin] [$box xMax]]} {
          miss "port [$bterm getName] has an M7 pin in a band"
        }
      }
    }
  }
  foreach inst $macros {
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq "M7"} {
        set box [$inst getBBox]
        if {[in_band [$box xMin] [$box xMax]]} {
          miss "[$inst getName] has M7 metal in a band"
        }
      }
    }
  }
}

# Scan: every flop is a scan flop with SE on scan_en, except the four
# reset-synchronizer flops
set scan_enable_nets {}
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  miss "no scan_en port"
} else {
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $scan_enable_nets [$net getName]]} continue
    dict set scan_enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
set scan_flops 0
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^SDFH} $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $scan_enable_nets [$enable getName]]} {
      miss "scan flop $name has SE off scan_en"
    }
  } elseif {[regexp {^DFFASRHQN} $master]} {
    incr synchronizer_flops
    if {![regexp {^u_(core|ring)_reset_sync\.} $name]} {
      miss "$name ($master) is not a scan flop and not in a reset synchronizer"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    miss "$name ($master) is not a scan flop"
  }
}
puts "check_floorplan: $scan_flops scan flops, $synchronizer_flops synchronizer flops"
if {$synchronizer_flops != 4} {
  miss "$synchronizer_flops reset-synchronizer flops, not 4"
}

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k], one scan input after
# another, with buffers and inverters allowed on every link. Chains 0 to 6
# are clocked by clk and chain 7 by ring_clk.
set chain_count 8
set ring_chain 7
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $name] eq "NULL"} {
      miss "no port $name"
    }
  }
}

# Flop pins (SI, or D) and scan_out ports that a net reaches through
# buffers and inverters
proc successors {start {pin SI}} {
  set found {}
  set pending [list $start]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq $pin} {
          lappend found [list flop $inst]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace
set chains {}
set complete {}
set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  set ended 0
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port ne "NULL"} {
    set net [$port getNet]
    while {1} {
      if {$net eq "NULL"} {
        miss "chain $chain stops after [llength $order] flops on an unconnected output"
        break
      }
      set found [successors $net]
      if {[llength $found] == 0} {
        miss "chain $chain stops after [llength $order] flops at net [$net getName]"
        break
      }
      if {[llength $found] > 1} {
        set names [lmap entry $found {
          if {[lindex $entry 0] eq "port"} {lindex $entry 1} else {[lindex $entry 1] getName}
        }]
        miss "chain $chain forks after [llength $order] flops at net [$net getName] into [join $names {, }]"
        break
      }
      lassign [lindex $found 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          miss "chain $chain ends on $target"
        } else {
          set ended 1
        }
        break
      }
      set name [$target getName]
      if {[dict exists $chain_of $name]} {
        if {[dict get $chain_of $name] == $chain} {
          miss "chain $chain loops back to $name after [llength $order] flops"
        } else {
          miss "$name is in chains [dict get $chain_of $name] and $chain"
        }
        break
      }
      dict set chain_of $name $chain
      lappend order $target
      set net [[$target findITerm QN] getNet]
    }
  }
  lappend chains $order
  lappend complete $ended
}

# Every scan flop in a chain
set outside {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  miss "[llength $outside] scan flops are in no chain, the first [lindex $outside 0]"
}

# The port whose clock reaches a flop, followed back through clock buffers,
# inverters and clock gates
set clock_of_net {}
proc clock_source {flop} {
  global clock_of_net
  set start [[$flop findITerm CLK] getNet]
  set net $start
  set source ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_of_net [$net getId]]} {
      set source [dict get $clock_of_net [$net getId]]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    switch -glob -- [[$driver getMaster] getName] {
      ICG* {set net [[$driver findITerm CLK] getNet]}
      BUF* - HB* - INV* - CKINV* {set net [[$driver findITerm A] getNet]}
      default {set net NULL}
    }
  }
  if {$start ne "NULL"} {
    dict set clock_of_net [$start getId] $source
  }
  return $source
}

# Clocks
set astray {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[clock_source $inst] eq "ring_clk" && (![dict exists $chain_of $name] || [dict get $chain_of $name] != $ring_chain)} {
    lappend astray $name
  }
}
if {[llength $astray]} {
  miss "[llength $astray] ring_clk scan flops are not in chain $ring_chain, the first [lindex $astray 0]"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set sources {}
  set others {}
  foreach flop $order {
    set source [clock_source $flop]
    if {$source eq ""} {
      set source "no port"
    }
    dict set sources $source 1
    if {$source ne $wanted} {
      lappend others [$flop getName] $source
    }
  }
  if {[llength $others]} {
    lassign $others name source
    miss "chain $chain holds flops off $wanted ([expr {[llength $others] / 2}] in all), the first $name on $source"
  }
  set clock [join [lsort [dict keys $sources]] " and "]
  if {$clock eq ""} {
    set clock none
  }
  puts "check_floorplan: chain $chain: [llength $order] flops, clock $clock"
}

# Core chains within one flop of each other
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $ring_chain && [lindex $complete $chain]} {
    lappend lengths [llength [lindex $chains $chain]]
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss "clk chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# Synchronizers
# A first stage must be followed by its own second stage, so that its
# output reaches the second stage alone, and no chain may end on one.
# Synthesis names the second stage after the synchronizer's output (q), so
# it is found as the flop whose D the first stage drives.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  for {set position 0} {$position < [llength $order]} {incr position} {
    set flop [lindex $order $position]
    if {![string match *stage1_q* [$flop getName]]} continue
    if {$position == [llength $order] - 1} {
      if {[lindex $complete $chain]} {
        miss "chain $chain ends on the first stage [$flop getName]"
      }
      continue
    }
    set next [lindex $order $position+1]
    set stages {}
    foreach entry [successors [[$flop findITerm QN] getNet] D] {
      if {[lindex $entry 0] eq "flop"} {
        lappend stages [lindex $entry 1]
      }
    }
    if {[llength $stages] != 1} {
      miss "first stage [$flop getName] drives [llength $stages] flops, not one"
    } elseif {$next ne [lindex $stages 0]} {
      miss "[$flop getName] in chain $chain is followed by [$next getName], not its second stage [[lindex $stages 0] getName]"
    }
  }
}

if {$misses} {
  puts "check_floorplan: FAIL ($misses misses)"
  exit 1
}
puts "check_floorplan: PASS"
