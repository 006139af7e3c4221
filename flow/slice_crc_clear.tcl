# Held nets that a routing round found in the new pins' way lose their wires

source flow/common.tcl
source flow/eco_wires.tcl

load_stage $flow_build/5_5_eco_patched.odb
set block [ord::get_db_block]
remove_fillers

set changed [read_lines $flow_build/5_5_eco_changed.txt]
set changed_names {}
foreach name $changed {
  dict set changed_names $name 1
}

# Nets of the round's violations
set report [open $::env(SLICE_CRC_ROUTE_REPORT)]
set text [read $report]
close $report
set violations [regexp -all {violation type:} $text]
if {!$violations} {
  error "slice_crc: $::env(SLICE_CRC_ROUTE_REPORT) lists no violation"
}
set cleared 0
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name] || [dict exists $changed_names $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "slice_crc: no net $name of the round's report in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "slice_crc: clock net $name stands in a new pin's way"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
    dict set changed_names $name 1
    incr cleared
  }
}
if {!$cleared} {
  error "slice_crc: the round's $violations violations name no held net"
}
figure slice_crc_round_violations $violations
figure slice_crc_nets_cleared_by_round $cleared
figure slice_crc_nets_changed [llength $changed]

set file [open $flow_build/5_5_eco_changed.txt w]
puts $file [join $changed \n]
close $file
save_stage $flow_build/5_5_eco_patched.odb
