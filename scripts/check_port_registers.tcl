# ===========================================================================
# check_port_registers.tcl : port registers placed beside their pads
# ===========================================================================

set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/setup.tcl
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

# Logic levels traced between pad and register, repeaters not counted.
# Three levels reach every byte lane of the receiver's assembly register,
# and deeper cones run into control state rather than port registers.
set max_levels 3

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
# Cell kinds
# ---------------------------------------------------------------------------

proc is_register {master} {
  regexp {^sg13g2_(s?df|dl[lh])} $master
}

proc is_repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} $master
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![is_register [$master getName]] &&
        ![string match *lgcp* [$master getName]] && ![string match sg13g2_tie* [$master getName]]}
}

# TAP and boundary-scan registers only count for tdo. Their paths to the
# other pads are static outside the test instructions.
proc is_test_register {inst} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set test_mode_pin [get_pins {u_core.u_tap.test_mode$*/Q}]
set test_mode_net [$block findNet [get_full_name [get_nets -of_objects $test_mode_pin]]]

proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# A scan-out mux passes the chain on A1 only in test mode, so its A1 is not
# a functional path to the pad.
proc skipped_input {iterm} {
  global test_mode_net
  set inst [$iterm getInst]
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    return 0
  }
  expr {[[$iterm getMTerm] getName] eq "A1" && [source_net [[$inst findITerm S] getNet]] eq $test_mode_net}
}

# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

# Registers whose D input the net reaches
proc registers_after {net levels} {
  global max_levels visited
  set found {}
  if {[dict exists $visited [$net getName]] && [dict get $visited [$net getName]] <= $levels} {
    return {}
  }
  dict set visited [$net getName] $levels
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {![is_logic $inst] || [skipped_input $iterm]} continue
    set next [expr {[is_repeater $master] ? $levels : $levels + 1}]
    if {$next > $max_levels} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[registers_after [$out getNet] $next]
      }
    }
  }
  return $found
}

# Registers whose output reaches the net
proc registers_before {net levels} {
  global max_levels visited
  set found {}
  if {[dict exists $visited [$net getName]] && [dict get $visited [$net getName]] <= $levels} {
    return {}
  }
  dict set visited [$net getName] $levels
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      lappend found $inst
      continue
    }
    if {![is_logic $inst]} continue
    set next [expr {[is_repeater $master] ? $levels : $levels + 1}]
    if {$next > $max_levels} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![skipped_input $input]} {
        lappend found {*}[registers_before [$input getNet] $next]
      }
    }
  }
  return $found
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

set inputs  {rx_valid rx_first ring_din ring_load}
set outputs {rx_ready tx_clk tx_valid tx_first ring_dout tdo}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend inputs  rx_data_$bit
  lappend outputs tx_data_$bit
}

set worst [dict create]
foreach port [concat $inputs $outputs] {
  set pad [$block findInst u_pad_$port]
  if {$pad eq "NULL" || ![string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    fail "no pad u_pad_$port"
    continue
  }
  set side [side_of $pad]
  set visited [dict create]
  set registers {}
  if {$port in $inputs} {
    set net [[$pad findITerm p2c] getNet]
    if {$net ne "NULL"} {
      set registers [registers_after $net 0]
    }
  } else {
    foreach pin {c2p c2p_en} {
      set iterm [$pad findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend registers {*}[registers_before [$iterm getNet] 0]
      }
    }
  }

  set judged 0
  foreach inst [lsort -unique $registers] {
    if {$port ne "tdo" && [is_test_register $inst]} continue
    incr judged
    set distance [distance_to_pad $inst $pad $side]
    set verdict [expr {$distance <= $limit ? "pass" : "FAIL"}]
    puts [format "%-5s %-10s %-6s %7.1f um  %-44s %s" $side $port \
      [expr {$port in $inputs ? "after" : "before"}] $distance [$inst getName] $verdict]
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
