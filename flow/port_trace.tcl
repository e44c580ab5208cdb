# ===========================================================================
# port_trace.tcl : registers traced from each signal pad
# ===========================================================================

# Logic levels traced between pad and register, repeaters not counted.
# Three levels reach every byte lane of the receiver's assembly register,
# and deeper cones run into control state rather than port registers.
set max_levels 3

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

proc find_test_mode_net {} {
  global test_mode_net
  set pin [get_pins {u_core.u_tap.test_mode$*/Q}]
  set test_mode_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
}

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
# Ports
# ---------------------------------------------------------------------------

set port_inputs  {rx_valid rx_first ring_din ring_load}
set port_outputs {rx_ready tx_clk tx_valid tx_first ring_dout tdo}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend port_inputs  rx_data_$bit
  lappend port_outputs tx_data_$bit
}

# Registers of one port, traced from its pad. TAP and boundary-scan
# registers count only for tdo.
proc port_registers {port} {
  global port_inputs visited test_mode_net
  if {![info exists test_mode_net]} {
    find_test_mode_net
  }
  set pad [[ord::get_db_block] findInst u_pad_$port]
  set visited [dict create]
  set registers {}
  if {$port in $port_inputs} {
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
  set found {}
  foreach inst [lsort -unique $registers] {
    if {$port eq "tdo" || ![is_test_register $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Logic cells of the first level before an output pad, with the repeaters
# on either side of it: the boundary-scan or scan-out mux that drives the
# pad. Deeper levels reach the TAP's instruction decoding, which all the
# pads share.
proc pad_logic {port} {
  global port_outputs visited test_mode_net
  if {![info exists test_mode_net]} {
    find_test_mode_net
  }
  set cells {}
  if {$port ni $port_outputs} {
    return $cells
  }
  set pad [[ord::get_db_block] findInst u_pad_$port]
  set visited [dict create]
  set nets {}
  foreach pin {c2p c2p_en} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [list [$iterm getNet] 0]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net levels
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] $levels
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_logic $inst]} continue
      set next [expr {[is_repeater [[$inst getMaster] getName]] ? $levels : $levels + 1}]
      if {$next > 1} continue
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![skipped_input $input]} {
          lappend nets [list [$input getNet] $next]
        }
      }
    }
  }
  return [lsort -unique $cells]
}
