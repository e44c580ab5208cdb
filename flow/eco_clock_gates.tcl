# ===========================================================================
# eco_clock_gates.tcl : gated roots and clock-gate enables repaired
# ===========================================================================
# The tree builder places the root buffer of a gated branch among its
# sinks. In run 33 the history store's root stood 276 um from its
# sg13g2_slgcp_1, which took 1.11 ns to drive that wire at the slow
# corner. The store's registers then ran 1.5 ns behind the mean of the
# port registers, and the last flop of a scan chain among them failed the
# port skew in shift and capture. A root buffer that is the only load of a
# gate farther than 150 um away is moved beside the gate, and only its
# two nets are routed again.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
open_routing_stage 5_8_eco_sizing slow func
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {150 * $dbu}]
global_route -start_incremental

# Roots far from their gates
set moved {}
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} continue
  set root [lindex $loads 0]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
  lassign [$gate getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  set distance [expr {abs($root_x - $gate_x) + abs($root_y - $gate_y)}]
  if {$distance <= $reach} continue
  puts [format "CLOCK GATE ROOT %s, %.0f um from %s" [$root getName] \
    [expr {$distance / double($dbu)}] [$gate getName]]
  $root setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
  $root setPlacementStatus PLACED
  lappend moved $root
}
puts "CLOCK GATE ROOTS moved: [llength $moved]"

# Clock-gate enables behind weak drivers
# A gate's enable must settle before the gate's early clock, which the
# macro tree gives the working beam and the sorter. In run 54 stage 5_8
# opened at -0.760 ns on g_bank[2].g_slot[15].u_word0_gate: an
# sg13g2_nand3_1, which has no stronger size, drove 275 um to a lone
# repeater (1.81 ns at the slow corner) that drove the gate 381 um away.
# Such a repeater is moved beside its driver, so that the weak cell drives
# only the repeater's pin. A weak logic cell that drives a gate enable over
# more than 300 um itself gets a new sg13g2_buf_8 beside it.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc weak_logic {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^sg13g2_.*_1$} $master] && ![string match sg13g2_buf_* $master]
        && ![string match sg13g2_*df* $master]}
}

set repeaters [dict create]
set weak_nets [dict create]
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GATE] getNet]
  if {$net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set first [$driver getInst]
  if {[weak_logic $first]} {
    if {[net_span $net] > 300 * $dbu} {
      dict set weak_nets [$net getName] $net
    }
    continue
  }
  if {![string match sg13g2_buf_* [[$first getMaster] getName]]} continue
  set upstream [[$first findITerm A] getNet]
  if {$upstream eq "NULL" || [llength [$upstream getITerms]] != 2} continue
  set source [net_driver $upstream]
  if {$source eq "NULL" || ![weak_logic [$source getInst]]} continue
  if {[net_span $upstream] <= 200 * $dbu} continue
  dict set repeaters [$first getName] [list $first [$source getInst]]
}

set changed {}
dict for {name item} $repeaters {
  lassign $item repeater source
  lassign [$source getLocation] source_x source_y
  puts [format "ENABLE REPEATER %s moved beside %s (%s)" $name [$source getName] \
    [[$source getMaster] getName]]
  $repeater setLocation [expr {$source_x + [[$source getMaster] getWidth]}] $source_y
  $repeater setPlacementStatus PLACED
  lappend changed $repeater
}

set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set enable_count 0
dict for {name net} $weak_nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    puts "ENABLE BUFFER skipped on $name: no unique net of that name in the timing graph"
    continue
  }
  set driver_pin [get_pins -of_objects $sta_net -filter "direction == output"]
  set loads [get_pins -of_objects $sta_net -filter "direction == input"]
  lassign [[[net_driver $net] getInst] getLocation] x y
  set span [expr {[net_span $net] / double($dbu)}]
  set buffer enable_buf[incr enable_count]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer -net_name ${buffer}_net
  puts [format "ENABLE BUFFER on %s, %.0f um, %d loads" $name $span [llength $loads]]
}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend changed $inst
  }
}
puts "ENABLE REPEATERS moved: [dict size $repeaters], buffers inserted: [dict size $weak_nets]"

# Legalization of the moved and new cells alone
set movable [dict create]
foreach inst [concat $moved $changed] {
  dict set movable [$inst getName] 1
}
if {[dict size $movable] > 0} {
  legalize_only $movable
}

# Reroute of the nets of every moved or new cell
set touched [dict create]
foreach inst [concat $moved $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [dict size $touched]
puts "CLOCK GATE nets rerouted: $rerouted"
global_route -end_incremental

# With no root moved the routing is the input's (run 39: 712 s of
# detailed routing for no change).
set route_args [list -output_drc $build_dir/reports/5_9_clock_gates_drc.rpt -or_seed 42 -verbose 1]
if {$rerouted > 0} {
  detailed_route {*}$route_args
  antenna_rounds $route_args $build_dir/reports/5_9_clock_gates_antennas.txt
} else {
  puts "CLOCK GATE detailed routing skipped: no net rerouted"
}

estimate_parasitics -placement
report_stage_timing clock_gates_estimated
save_stage 5_9_clock_gates
