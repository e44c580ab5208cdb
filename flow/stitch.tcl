# ===========================================================================
# stitch.tcl : scan chains stitched in placement order
# ===========================================================================

source [file dirname [info script]]/setup.tcl
open_stage 3_1_global_place
set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock domains
# A flop belongs to the clock pad that its clock pin traces back to, through
# buffers and clock gates. An inverter or any other cell on the way stops
# the stage, because the lockup latches assume rising-edge flops.
set domain_of_net [dict create]
proc clock_domain {net} {
  global domain_of_net
  set start [$net getName]
  if {[dict exists $domain_of_net $start]} {
    return [dict get $domain_of_net $start]
  }
  set trail $start
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver ($trail)"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadIn* $master]} {
      set domain [string range [$inst getName] 6 end]
      break
    }
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock of $start passes $master [$inst getName]"
    }
    append trail " [$net getName]"
  }
  dict set domain_of_net $start $domain
  return $domain
}

# Scan flops
set excluded $::env(SCAN_EXCLUDE)
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} continue
  lassign [center_of $inst] x y
  lappend flops [list $inst $x $y [clock_domain [[$inst findITerm CLK] getNet]]]
}
set total [llength $flops]
puts "scan flops: $total"

# Chain ends
# Chain i runs from the rx_data[i] pad to the tx_data[i] pad. The pads of
# both sides stand in bit order from south to north, and so do the chains.
set scan_in  {}
set scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan_in  [[[$block findInst u_pad_rx_data_$chain] findITerm p2c] getNet]
  lappend scan_out [[$block findInst u_pad_tx_data_$chain] findITerm c2p]
}

# Bands
# The flops are cut by height into eight bands of equal count, so the
# chains differ by one flop at most. The bands go to the chains in the
# order of their scan-in pads from south to north.
set heights {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heights [list $chain [lindex [center_of [$block findInst u_pad_rx_data_$chain]] 1]]
}
set flops [lsort -integer -index 2 $flops]
set bands [lrepeat $chains {}]
set rank 0
foreach entry [lsort -integer -index 1 $heights] {
  set first [expr {$rank * $total / $chains}]
  set last  [expr {($rank + 1) * $total / $chains - 1}]
  lset bands [lindex $entry 0] [lrange $flops $first $last]
  incr rank
}

# Order within a band
# Each clock domain of a band forms one segment, so a chain changes clock
# at most once per domain. The small segments come first, from west to
# east by their mean x, and the largest comes last, so that it carries the
# chain to the east edge. Each is walked as a serpentine over columns
# 30 um wide.
set column [expr {30 * [$block getDbUnitsPerMicron]}]
set orders {}
foreach band $bands {
  set segments [dict create]
  foreach flop $band {
    dict lappend segments [lindex $flop 3] $flop
  }
  set by_x {}
  dict for {domain members} $segments {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend by_x [list $domain [expr {$sum / [llength $members]}] [llength $members]]
  }
  set largest [lindex [lsort -integer -index 2 $by_x] end]
  set by_x [lsort -real -index 1 [lsearch -all -inline -not -exact $by_x $largest]]
  lappend by_x $largest
  set order {}
  foreach entry $by_x {
    set columns [dict create]
    foreach flop [dict get $segments [lindex $entry 0]] {
      dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
    }
    set upward 1
    set segment {}
    foreach index [lsort -integer [dict keys $columns]] {
      set members [lsort -integer -index 2 [dict get $columns $index]]
      if {!$upward} {
        set members [lreverse $members]
      }
      lappend segment {*}$members
      set upward [expr {!$upward}]
    }

    # A synchronizer's first stage must feed its second stage and nothing
    # else, so it never ends a segment, where a lockup latch or the scan
    # output would follow. The nearest other flop is moved to the end.
    set end [expr {[llength $segment] - 1}]
    set index $end
    while {$index > 0 && [string match {*sync*.stage\[0\]*} [string map {\\ ""} [[lindex $segment $index 0] getName]]]} {
      incr index -1
    }
    if {$index != $end} {
      set moved [lindex $segment $index]
      set segment [lreplace $segment $index $index]
      lappend segment $moved
    }
    lappend order {*}$segment
  }
  lappend orders $order
}

# Stitching
# Every scan input is disconnected from its own output and joined to the
# previous element. A lockup latch (transparent while its gate is low) sits
# wherever the chain passes to another clock, clocked by the launching
# flop's own clock net, so the data move half a period later.
set test_mode [$block findNet [get_full_name [get_nets -of_objects [get_pins {u_core.u_tap.test_mode$*/Q}]]]]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set mux_master   [$db findMaster sg13g2_mux2_1]
set report [open $build_dir/3_1_stitch.chains w]
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous_net    [lindex $scan_in $chain]
  set previous_domain ""
  set previous_inst   ""
  set count 0
  set latches 0
  foreach flop [lindex $orders $chain] {
    lassign $flop inst x y domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set name scan_chain${chain}_lockup$latches
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
      set q_net [odb::dbNet_create $block ${name}_q]
      set high  [odb::dbNet_create $block ${name}_high]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $high
      [$tie findITerm L_HI] connect $high
      [$latch findITerm Q] connect $q_net
      lassign [$previous_inst getLocation] lx ly
      $latch setLocation $lx $ly
      $tie setLocation $lx $ly
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      puts $report [list $chain lockup $name $previous_domain $domain]
      set previous_net $q_net
      incr latches
      incr lockups
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous_net
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm Q] connect $q_net
    }
    puts $report [list $chain flop [$inst getName] $domain]
    set previous_net    $q_net
    set previous_domain $domain
    set previous_inst   $inst
    incr count
  }

  # Scan output
  # In test mode a mux ahead of the pad's c2p selects the chain's last flop,
  # and otherwise the path from the boundary-scan register is kept.
  set c2p        [lindex $scan_out $chain]
  set functional [$c2p getNet]
  set name  scan_chain${chain}_out_mux
  set mux   [odb::dbInst_create $block $mux_master $name]
  set x_net [odb::dbNet_create $block ${name}_out]
  $c2p disconnect
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $x_net
  $c2p connect $x_net
  set core [$block getCoreArea]
  lassign [center_of [$c2p getInst]] px py
  $mux setLocation [expr {[$core xMax] - [$mux_master getWidth]}] $py
  $mux setPlacementStatus PLACED

  puts [format "chain %d: %d flops, %d lockups, last %s" $chain $count $latches [$previous_inst getName]]
}
close $report
puts "lockup latches: $lockups"

global_connect
save_stage 3_1_stitch
