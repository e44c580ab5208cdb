# ===========================================================================
# check_port_registers.tcl : port registers placed beside their pads
# ===========================================================================

set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/setup.tcl
source $project_dir/flow/port_trace.tcl
open_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_detail_place"}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

# The limit of 400 um from the pad's core-side edge covers the 35.2 um ring
# gap, the 100 um register strip beside the turned macros and about two pad
# pitches (265 um) along the edge for a register shared by neighbouring pads.
# PORT_DISTANCE_UM lowers it only to show that the check can fail.
set limit 400.0
if {[info exists ::env(PORT_DISTANCE_UM)]} {
  set limit $::env(PORT_DISTANCE_UM)
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

proc side_of {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Manhattan distance from the register's centre to the pad's core-side edge
proc distance_to_pad {inst pad side} {
  set p [$pad getBBox]
  set r [$inst getBBox]
  set x [expr {([$r xMin] + [$r xMax]) / 2.0}]
  set y [expr {([$r yMin] + [$r yMax]) / 2.0}]
  set along_x [expr {max(0, [$p xMin] - $x, $x - [$p xMax])}]
  set along_y [expr {max(0, [$p yMin] - $y, $y - [$p yMax])}]
  switch $side {
    west  { set across [expr {abs($x - [$p xMax])}] ; set along $along_y }
    east  { set across [expr {abs($x - [$p xMin])}] ; set along $along_y }
    south { set across [expr {abs($y - [$p yMax])}] ; set along $along_x }
    north { set across [expr {abs($y - [$p yMin])}] ; set along $along_x }
  }
  um [expr {$across + $along}]
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Placement traced the port registers before the chains were stitched.
# Stitching then puts a scan-out mux ahead of each tx_data pad, one more
# logic level on the functional path, so those pads are traced one level
# deeper here.
set trace_levels $max_levels
set worst [dict create]
foreach port [concat $port_inputs $port_outputs] {
  set max_levels [expr {[string match tx_data_* $port] ? $trace_levels + 1 : $trace_levels}]
  set pad [$block findInst u_pad_$port]
  if {$pad eq "NULL" || ![string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    fail "no pad u_pad_$port"
    continue
  }
  set side [side_of $pad]
  set registers [port_registers $port]

  set judged 0
  foreach inst $registers {
    incr judged
    set distance [distance_to_pad $inst $pad $side]
    set verdict [expr {$distance <= $limit ? "pass" : "FAIL"}]
    puts [format "%-5s %-10s %-6s %7.1f um  %-44s %s" $side $port \
      [expr {$port in $port_inputs ? "after" : "before"}] $distance [$inst getName] $verdict]
    if {$distance > $limit} {
      incr failures
    }
    if {![dict exists $worst $side] || $distance > [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $distance $port [$inst getName]]
    }
  }
  if {$judged == 0} {
    fail "$port: no register found within $max_levels logic levels of u_pad_$port"
  }
}

foreach side {west east north} {
  if {[dict exists $worst $side]} {
    lassign [dict get $worst $side] distance port name
    puts [format "worst %-5s %7.1f um  %s (%s), limit %.1f um" $side $distance $port $name $limit]
  }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Logic cells and macros over the core. Fill, decap, tap and antenna cells
# are CORE subclasses and are left out.

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_FEEDTHRU { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# ---------------------------------------------------------------------------

if {$failures} {
  puts "check_port_registers: FAIL ($failures findings)"
  exit 1
}
puts "check_port_registers: PASS"
