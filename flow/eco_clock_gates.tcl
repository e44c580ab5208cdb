# ===========================================================================
# eco_clock_gates.tcl : gated tree roots moved beside their clock gates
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

# Legalization of the moved buffers alone
set movable [dict create]
foreach root $moved {
  dict set movable [$root getName] 1
}
legalize_only $movable

# Reroute of the roots' nets
set rerouted 0
foreach root $moved {
  foreach iterm [$root getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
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
