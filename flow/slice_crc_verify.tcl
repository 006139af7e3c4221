# The router's checker on a round's merged wires, around the changed nets

# The router reported run 16's first clean round with six M2 shorts of held
# nets to new wires and vias left, which sign-off's routing check found.
# The checker here reads the merged database as sign-off does, with every
# net as ordinary wiring. Its markers between a held net and a changed net
# or a new cell go to the next round's clearing; any other marker, such as
# a false one at the edge of the checker's tiles, is counted and left.

source flow/common.tcl
source flow/eco_wires.tcl

set merged $flow_build/5_5_eco_merged.odb
if {[info exists ::env(SLICE_CRC_VERIFY_ODB)]} {
  set merged $::env(SLICE_CRC_VERIFY_ODB)
}
load_stage $merged
set block [ord::get_db_block]
set die [$block getDieArea]

set changed_names {}
foreach name [read_lines $flow_build/5_5_eco_changed.txt] {
  dict set changed_names $name 1
}

# Box of the changed nets' wires and pins
set box_x1 [$die xMax]
set box_y1 [$die yMax]
set box_x2 [$die xMin]
set box_y2 [$die yMin]
dict for {name value} $changed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "slice_crc: changed net $name is not in the merged database"
  }
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        lappend boxes [list $x $y $x $y]
      } else {
        lappend boxes [lrange $shape 1 4]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    lappend boxes [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box_x1 [expr {min($box_x1, $x1)}]
    set box_y1 [expr {min($box_y1, $y1)}]
    set box_x2 [expr {max($box_x2, $x2)}]
    set box_y2 [expr {max($box_y2, $y2)}]
  }
}
if {$box_x1 >= $box_x2 || $box_y1 >= $box_y2} {
  error "slice_crc: the changed nets have no wire or pin to check around"
}
set margin [dbu 2.0]
set box [list [expr {max([$die xMin], $box_x1 - $margin)}] [expr {max([$die yMin], $box_y1 - $margin)}] \
  [expr {min([$die xMax], $box_x2 + $margin)}] [expr {min([$die yMax], $box_y2 + $margin)}]]
figure slice_crc_verify_box "[um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] um"

# Sign-off's check reads a final database without routing guides, so the
# merged database's guides go too. Over the whole ECO's box the checker
# still grew past the machine's 47 GB without them (run 17).
foreach net [$block getNets] {
  $net clearGuides
}

set checked $flow_build/reports/slice_crc_verify_all.rpt
file delete $checked
drt::check_drc -box $box -output_file $checked
set markers [route_violations $checked]

# A cell is new when every signal pin of it is on a changed net
proc new_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "slice_crc: no cell $name of the checker's report in the database"
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $::changed_names [$net getName]]} {
      return 0
    }
    incr pins
  }
  return [expr {$pins > 0}]
}

# Markers between held and new metal
# The checker can report false markers at the edges of its tiles, so each
# such marker is checked again in a small box of its own, whose tiles have
# other edges, and kept only if it comes back.
proc marker_sources {entry} {
  return [lsort [regexp -all -inline {\S+} [lindex [regexp -inline -line {^\s*srcs:(.*)$} [join $entry \n]] 1]]]
}

proc marker_box {entry} {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      [join $entry \n] -> x1 y1 x2 y2 layer]} {
    error "slice_crc: a marker without its box: $entry"
  }
  return [list $x1 $y1 $x2 $y2 $layer]
}

proc read_markers {path} {
  set markers {}
  set entry {}
  foreach line [concat [read_lines $path] [list ""]] {
    if {[regexp {^violation type: } $line] || $line eq ""} {
      if {[llength $entry]} {
        lappend markers $entry
      }
      set entry {}
    }
    if {$line ne ""} {
      lappend entry $line
    }
  }
  return $markers
}

set kept {}
set other 0
set unconfirmed 0
set recheck $flow_build/reports/slice_crc_verify_marker.rpt
foreach entry [read_markers $checked] {
  set held 0
  set new 0
  foreach source [marker_sources $entry] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      if {[dict exists $changed_names $name]} {
        set new 1
      } elseif {[[$block findNet $name] getSigType] ni {POWER GROUND}} {
        set held 1
      }
    } elseif {[regexp {^inst:(.+)$} $source -> name] && [new_cell $name]} {
      set new 1
    }
  }
  if {!($held && $new)} {
    incr other
    continue
  }
  lassign [marker_box $entry] x1 y1 x2 y2 layer
  set small [list [expr {max([$die xMin], [dbu $x1] - [dbu 3.0])}] [expr {max([$die yMin], [dbu $y1] - [dbu 3.0])}] \
    [expr {min([$die xMax], [dbu $x2] + [dbu 3.0])}] [expr {min([$die yMax], [dbu $y2] + [dbu 3.0])}]]
  file delete $recheck
  drt::check_drc -box $small -output_file $recheck
  route_violations $recheck
  set again 0
  foreach repeat [read_markers $recheck] {
    lassign [marker_box $repeat] rx1 ry1 rx2 ry2 rlayer
    if {[lindex $repeat 0] eq [lindex $entry 0] && [marker_sources $repeat] eq [marker_sources $entry] &&
        $rlayer eq $layer && $rx1 <= $x2 && $x1 <= $rx2 && $ry1 <= $y2 && $y1 <= $ry2} {
      set again 1
      break
    }
  }
  if {$again} {
    lappend kept {*}$entry
  } else {
    incr unconfirmed
  }
}

set report [open $::env(SLICE_CRC_VERIFY_REPORT) w]
if {[llength $kept]} {
  puts $report [join $kept \n]
}
close $report
figure slice_crc_verify_markers $markers
figure slice_crc_verify_held_markers [route_violations $::env(SLICE_CRC_VERIFY_REPORT)]
figure slice_crc_verify_other_markers $other
figure slice_crc_verify_unconfirmed_markers $unconfirmed
