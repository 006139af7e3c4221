# Slice signature ECO checks on the patched database, against release 1.0's final one

source flow/common.tcl

# The tests point the check at damaged copies
set checked_path $flow_build/5_5_eco_patched.odb
if {[info exists ::env(SLICE_CRC_CHECKED)]} {
  set checked_path $::env(SLICE_CRC_CHECKED)
}

load_stage $checked_path
set block [ord::get_db_block]
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $flow_build/5_4_detail_route.odb
set input_block [[$input_db getChip] getBlock]

set changed {}
set file [open $flow_build/5_5_eco_changed.txt]
foreach name [split [string trimright [read $file] \n] \n] {
  dict set changed $name 1
}
close $file
set failures 0

# Clock pins of the existing registers, clock gates and register files:
# each must stay on its net, and that net must keep its pins and wire
set clock_pins 0
set moved_clocks {}
foreach input_inst [$input_block getInsts] {
  set master [$input_inst getMaster]
  set sequential [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]
  if {!$sequential && ![$master isBlock]} continue
  foreach input_iterm [$input_inst getITerms] {
    set input_net [$input_iterm getNet]
    if {$input_net eq "NULL" || ![$input_iterm isInputSignal]} continue
    if {$sequential ? [[$input_iterm getMTerm] getName] ne "CLK" : [$input_net getSigType] ne "CLOCK"} continue
    incr clock_pins
    set pin "[$input_inst getName]/[[$input_iterm getMTerm] getName]"
    set inst [$block findInst [$input_inst getName]]
    if {$inst eq "NULL"} {
      lappend moved_clocks "$pin (register gone)"
      continue
    }
    set net [[$inst findITerm [[$input_iterm getMTerm] getName]] getNet]
    if {$net eq "NULL" || [$net getName] ne [$input_net getName]} {
      lappend moved_clocks "$pin (now on [expr {$net eq "NULL" ? "no net" : [$net getName]}])"
    } elseif {[dict exists $changed [$net getName]]} {
      lappend moved_clocks "$pin ([$net getName] changed)"
    }
  }
}
figure slice_crc_register_clock_pins $clock_pins
if {!$clock_pins} {
  error "slice_crc: no register clock pins found in $flow_build/5_4_detail_route.odb"
}
figure slice_crc_register_clocks_changed [llength $moved_clocks]
if {[llength $moved_clocks]} {
  puts "slice_crc: [llength $moved_clocks] existing registers changed clock net, the first [lindex $moved_clocks 0]"
  incr failures
}

# Existing cells stay where they were, with their masters. Fill and decap
# cells are left out, since the stage removes them.
set moved {}
foreach input_inst [$input_block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$input_inst getMaster] getName]]} continue
  set inst [$block findInst [$input_inst getName]]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne [$input_inst getLocation] || [$inst getOrient] ne [$input_inst getOrient]
      || [[$inst getMaster] getName] ne [[$input_inst getMaster] getName]} {
    lappend moved [$inst getName]
  }
}
figure slice_crc_existing_cells_changed [llength $moved]
if {[llength $moved]} {
  puts "slice_crc: [llength $moved] existing cells moved or changed master, the first [lindex $moved 0]"
  incr failures
}

# The CRC network and register west of the last M7 band
set band_edge ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"
      && ($band_edge eq "" || [$box xMin] > $band_edge)} {
    set band_edge [$box xMin]
  }
}
if {$band_edge eq ""} {
  error "slice_crc: no M7 bands in $checked_path"
}
set network 0
set east {}
set patch_file [open $::env(SLICE_CRC_PATCH)]
foreach record [split [read $patch_file] \n] {
  set fields [regexp -all -inline {\S+} $record]
  if {[lindex $fields 0] ni {cell flop} || [lindex $fields 3] ne "signature"} continue
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} {
    error "slice_crc: [lindex $fields 1] of the patch is not in $checked_path"
  }
  incr network
  if {[[$inst getBBox] xMax] > $band_edge} {
    lappend east [$inst getName]
  }
}
close $patch_file
figure slice_crc_network_cells $network
figure slice_crc_network_cells_east [llength $east]
if {!$network} {
  error "slice_crc: the patch names no cell of the CRC network"
}
if {[llength $east]} {
  puts "slice_crc: [llength $east] cells of the CRC network lie east of x = [um $band_edge] um, the first [lindex $east 0]"
  incr failures
}

# Every changed net with two pins or more has guides for the routing
# sessions
set unguided {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
figure slice_crc_changed_nets_unguided [llength $unguided]
if {[llength $unguided]} {
  puts "slice_crc: [llength $unguided] changed nets have no guides, the first [lindex $unguided 0]"
  incr failures
}

check_placement

if {[info exists ::env(SLICE_CRC_REPORT)]} {
  set report [open $::env(SLICE_CRC_REPORT) a]
  foreach {label value} [list \
      "register clocks changed" "[llength $moved_clocks] of $clock_pins clock pins of registers, gates and macros" \
      "existing cells changed" [llength $moved] \
      "CRC cells east of band" "[llength $east] of $network, limit x = [format %.3f [um $band_edge]] um" \
      "changed nets unguided" [llength $unguided]] {
    puts $report [format "%-24s %s" $label $value]
  }
  close $report
}
if {$failures} {
  error "slice_crc: $failures checks failed on $checked_path"
}

# A DEF of the result for the floorplan and scan check, which reads the
# layers of the held wires from it
write_def [file rootname $checked_path].def
