# Scan chains: stitched by location, seven on clk and one on ring_clk

source flow/common.tcl
load_stage $flow_build/3_1_global_place.odb constraints/func.sdc

set block [ord::get_db_block]

# The port whose clock reaches a register, followed back through clock
# gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      ICG* {set net [[$inst findITerm CLK] getNet]}
      BUF* - CKINV* - INV* - HB* {set net [[$inst findITerm A] getNet]}
      default {return ""}
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan_chains: [$inst getName] is clocked from '$source', not clk or ring_clk"
  }
  dict lappend domains $source $inst
}

# Order a set of flops as a serpentine over columns: up the first, down the
# second and so on, an even number of columns so that the chain starts and
# ends at the south, where its ports are.
proc serpentine {flops columns} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$column % 2} {
      set slice [lreverse $slice]
    }
    lappend order {*}[lmap entry $slice {lindex $entry 0}]
  }
  return $order
}

# Columns about 4 um wide, an even number of them
proc column_count {flops} {
  set xs [lmap inst $flops {lindex [location $inst] 0}]
  set width [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  return [expr {max(2, 2 * round($width / 8.0))}]
}

# Core chains: seven strips of equal flop count from west to east, chain 0
# in the west, as the ports stand along the south edge
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst {*}[location $inst]}]]
set core_chains 7
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  set strip [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]
  lappend chains [serpentine $strip [column_count $strip]]
}

# Ring chain
set ring_flops [dict get $domains ring_clk]
lappend chains [serpentine $ring_flops [column_count $ring_flops]]

# Synchronizers
# The second stage of each two-flop synchronizer follows its first stage in
# the chain, so the first stage's output goes to the second stage alone and
# no chain ends on a first stage.
proc next_stage {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan_chains: no second stage found after [$flop getName]"
}

set moved 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  foreach flop $order {
    if {![string match *stage1_q* [$flop getName]]} continue
    set second [next_stage $flop]
    set at [lsearch -exact $order $second]
    if {$at < 0} {
      error "scan_chains: [$second getName] is not in the chain of [$flop getName]"
    }
    set order [lreplace $order $at $at]
    set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $second]
    incr moved
  }
  lset chains $chain $order
}
figure synchronizer_pairs_kept_together $moved

# Stitching
# SDFH has only QN, so each flop passes its scan input on inverted. A
# buffer at each scan port near its pin lets the port drive one pin and
# carries the long wire.
proc port_buffer {name port input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report [open $flow_build/scan_chains.txt w]
puts $report "# Written by flow/scan_chains.tcl: chain, position, flop (scan_in feeds position 0)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set chain_in [odb::dbNet_create $block scan_chain_in_$chain]
  port_buffer scan_in_buffer_$chain $in_port $in_net $chain_in
  set previous $chain_in

  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $report "$chain $position [$flop getName]"
    incr position
  }

  # scan_out was tied low in the RTL: the port leaves the tie net for its own
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  port_buffer scan_out_buffer_$chain $out_port $previous $out_net

  set last [lindex $order end]
  if {[string match *stage1_q* [$last getName]]} {
    error "scan_chains: chain $chain ends on the first stage [$last getName]"
  }
  figure scan_chain [format "%d %d flops, %s to %s" $chain [llength $order] [[lindex $order 0] getName] [$last getName]]
}
close $report

# Every scan flop is in a chain
set stitched 0
foreach order $chains {
  incr stitched [llength $order]
}
set scan_flops [expr {[llength [dict get $domains clk]] + [llength [dict get $domains ring_clk]]}]
if {$stitched != $scan_flops} {
  error "scan_chains: $stitched flops stitched of $scan_flops"
}
set lengths [lmap order [lrange $chains 0 [expr {$core_chains - 1}]] {llength $order}]
figure core_chain_lengths "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# Legalize the port buffers, then repair the long scan port wires, the scan
# enable and the test mode. Both modes hold scan_en and test_mode constant,
# so repair would leave scan_en's 14,600 pins on one buffer, and test_mode's
# clock gate enables on one wire (1.7 ns of slew at SS in run 07); the case
# analysis is lifted here so that both get a buffer tree.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
detailed_placement
check_placement
global_connect

save_stage $flow_build/3_2_scan_chains.odb
