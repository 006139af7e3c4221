# Shared set-up for the OpenROAD stages of moonfish_lsr

set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)

# Keep-out around each macro (four rows), used by macros, power and taps
set macro_halo 1.08

# Every legalization keeps one site free on each side of a cell. Abutted
# cells put their M1 pins' M2 landings at end-of-line distance, which gave
# most of the router's violations on M2 (runs 04 and 05).
set cell_padding 1

# Read a stage's database. With constraints, both timing corners come too:
# the slow one for setup, the fast one for hold, and the register files'
# typical view in both.
proc load_stage {odb {sdc ""}} {
  if {$sdc ne ""} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
      read_liberty -corner fast $lib
    }
  }
  read_db $odb
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
  if {$sdc ne ""} {
    read_sdc_strict $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
  }
}

# Read constraints, and stop on any warning: each one is a name that
# matches nothing or a constraint that does not apply.
proc read_sdc_strict {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "read_sdc $sdc: $message"
  }
  set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-.*$} $output]
  if {[llength $warnings]} {
    error "read_sdc $sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc save_stage {odb} {
  write_db $odb
}

# Database units to microns and back
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# A small picture of the layout with only the given layers drawn
proc save_picture {path layers} {
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $layers} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  save_image -width 900 {*}$options $path
}

# A one-line figure that the make rule prints
proc figure {name value} {
  puts "flow: $name $value"
}

# Endpoints that the repairs leave
# A port register loses the clock's 5% derate on both sides of the mean
# arrival (about 40 ps at SS, 22 at FF), so its input path must be slow
# enough at FF and fast enough at SS. repair_timing gives such endpoints
# its largest hold buffer or none (RSZ-0064). Each one left with a hold
# miss gets the delay cell from this ladder that leaves the worse of its
# two slacks largest, and each setup miss with a hold buffer in front of
# it gets that buffer's next smaller cell while hold still holds. Both need
# detailed placement set up in the session, since insert_buffer legalizes
# the new cell (it stops on SIGFPE otherwise).
set hold_ladder {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Slacks in ps, hold first
proc endpoint_slacks {pin} {
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

# An input port's path counts from the register nearest the mean clock
# arrival, and that register and the mean move when the clock is routed
# (run 09: u_fetch.read_valid from +15.1 ps on the router's estimate to
# -7.4 ps routed). Paths from input ports are therefore mended up to
# port_margin, the others up to zero.
proc mend_hold {ladder prefix {port_margin 0}} {
  # Endpoints first: a path found before the netlist changes cannot be read
  # after it (OpenSTA aborts in getProperty).
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $port_margin] {
    set margin 0
    if {[llength [get_ports -quiet [get_full_name [get_property $end startpoint]]]]} {
      set margin $port_margin
    }
    lappend ends [list [get_property $end endpoint] $margin]
  }
  set mended 0
  foreach entry $ends {
    lassign $entry pin margin
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || [get_property $pin direction] ne "input" || [get_property $pin slack_min] >= $margin} continue
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $pin] \
      -location [list [um $x] [um $y]] -buffer_name ${prefix}_$mended -net_name ${prefix}_net_$mended]
    set best ""
    set best_worst 0
    foreach cell $ladder {
      replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
      lassign [endpoint_slacks $pin] hold setup
      set worst [expr {min($hold - $margin, $setup)}]
      if {$best eq "" || $worst > $best_worst} {
        set best $cell
        set best_worst $worst
      }
    }
    replace_cell $buffer [lindex [get_lib_cells */$best] 0]
    lassign [endpoint_slacks $pin] hold setup
    figure ${prefix}_cell_$mended [format "%s before %s, hold %.1f ps, setup %.1f ps" $best [get_full_name $pin] $hold $setup]
    incr mended
  }
  return $mended
}

proc trim_hold_buffers {ladder} {
  set trimmed 0
  set pins [lmap end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    get_property $end endpoint
  }]
  foreach pin $pins {
    # The buffers right in front of the endpoint, nearest first
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    for {set level 0} {$level < 4 && $iterm ne "NULL"} {incr level} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(HB|BUF)} [[$driver getMaster] getName]]} break
      set master [[$driver getMaster] getName]
      set at [lsearch -exact $ladder $master]
      set hold_before [sta::worst_slack_cmd min]
      while {$at > 0 && [get_property $pin slack_max] < 0} {
        incr at -1
        set cell [get_cells [$driver getName]]
        replace_cell $cell [lindex [get_lib_cells */[lindex $ladder $at]] 0]
        if {[sta::worst_slack_cmd min] < min(0, $hold_before)} {
          replace_cell $cell [lindex [get_lib_cells */[lindex $ladder [expr {$at + 1}]]] 0]
          break
        }
      }
      if {[[$driver getMaster] getName] ne $master} {
        figure eco_trimmed_$trimmed [format "%s %s to %s, setup %.1f ps" [$driver getName] $master \
          [[$driver getMaster] getName] [get_property $pin slack_max]]
        incr trimmed
      }
      set iterm [$driver findITerm A]
    }
  }
  return $trimmed
}
