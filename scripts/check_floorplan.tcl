# ===========================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ===========================================================================

set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/setup.tcl
open_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_detail_place"}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# ---------------------------------------------------------------------------
# Core and utilization
# ---------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
check {abs($core_width - $core_height) < 1.0} \
  [format "core is square (%.2f x %.2f um)" $core_width $core_height]

# Starting utilization counts the synthesized cells, without the buffers
# that ABC adds and the floorplan removes, and the macros, as recorded by
# the floorplan stage.
set record [open $build_dir/2_1_floorplan.area]
array set start [read $record]
close $record
set start_util [expr {($start(cells) + $start(macros)) / ($core_width * $core_height)}]
check {$start_util >= 0.50 && $start_util <= 0.56} \
  [format "starting utilization %.1f%% within 50%% to 56%% (cells %.0f um2, macros %.0f um2)" \
     [expr {100 * $start_util}] $start(cells) $start(macros)]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set placed_util [expr {$placed_area / ($core_width * $core_height)}]
check {$placed_util <= 0.70} [format "placed utilization %.1f%% at most 70%%" [expr {100 * $placed_util}]]

# ---------------------------------------------------------------------------
# Pad sides
# ---------------------------------------------------------------------------
# Signal pads by side as in the pin allocation, and at least one core VDD
# and one core VSS pad on every side.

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

set expected_side [dict create]
foreach port {rx_clk rx_valid rx_first rx_ready} {
  dict set expected_side $port west
}
foreach port {tx_clk tx_valid tx_first} {
  dict set expected_side $port east
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set expected_side rx_data_$bit west
  dict set expected_side tx_data_$bit east
}
foreach port {clk rst_n ring_clk ring_din ring_load ring_dout tck tms tdi trst_n tdo} {
  dict set expected_side $port north
}

set core_supply [dict create]
dict for {port side} $expected_side {
  set inst [$block findInst u_pad_$port]
  if {$inst eq "NULL"} {
    check 0 "pad u_pad_$port exists"
    continue
  }
  check {[side_of $inst] eq $side} "pad u_pad_$port on the $side side"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    dict lappend core_supply [side_of $inst] $master
  }
}
foreach side {north east south west} {
  set masters [expr {[dict exists $core_supply $side] ? [dict get $core_supply $side] : {}}]
  check {"sg13g2_IOPadVdd" in $masters && "sg13g2_IOPadVss" in $masters} \
    "core VDD and VSS pads on the $side side"
}
set signal_pads 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_IOPad(In|Out|TriOut|InOut)} [[$inst getMaster] getName]]} {
    incr signal_pads
  }
}
check {$signal_pads == [dict size $expected_side]} "[dict size $expected_side] signal pads, found $signal_pads"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Each group by name, its orientation, its edge, and the side its pins face.

proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set distances [list \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

set targets {
  *trie*         4 MX   south north
  *beam_store*   1 R0   north south
  *history*      1 R0   north south
  *frame_buffer* 1 R90  west  east
  *bigram*       2 R270 east  west
  *unigram*      1 R270 east  west
}
set strip 100.0
set macros [all_macros]
foreach {pattern count orient edge facing} $targets {
  set group {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend group $inst
    }
  }
  check {[llength $group] == $count} "$count macros match $pattern, found [llength $group]"
  foreach inst $group {
    set name [$inst getName]
    set box  [$inst getBBox]
    check {[$inst getOrient] eq $orient} "$name orientation $orient ([$inst getOrient])"
    check {[pin_side $inst] eq $facing} "$name pins face $facing ([pin_side $inst])"
    switch $edge {
      south { set gap [um [expr {[$box yMin] - [$core yMin]}]] }
      north { set gap [um [expr {[$core yMax] - [$box yMax]}]] }
      west  { set gap [um [expr {[$box xMin] - [$core xMin]}]] }
      east  { set gap [um [expr {[$core xMax] - [$box xMax]}]] }
    }
    if {$edge in {south north}} {
      check {$gap < 5.0} [format "%s against the %s edge (%.1f um)" $name $edge $gap]
    } else {
      check {abs($gap - $strip) <= 5.0} [format "%s %.1f um in from the %s edge" $name $gap $edge]
    }
  }
}

# ---------------------------------------------------------------------------
# Channels, halos and blockages
# ---------------------------------------------------------------------------
# Facing macros stand at least 40 um apart with a soft blockage between
# them, and no row comes within 10 um of a macro.

set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap >= 100.0 || min($gap_x, $gap_y) >= 0.0} continue
    set pair "[$first getName] and [$second getName]"
    check {$gap >= 40.0} [format "channel of %.1f um between %s" $gap $pair]
    set covered 0
    foreach box $soft_blockages {
      if {$gap_x > $gap_y} {
        set x [expr {(min([$a xMax], [$b xMax]) + max([$a xMin], [$b xMin])) / 2}]
        set y [expr {(max([$a yMin], [$b yMin]) + min([$a yMax], [$b yMax])) / 2}]
      } else {
        set x [expr {(max([$a xMin], [$b xMin]) + min([$a xMax], [$b xMax])) / 2}]
        set y [expr {(min([$a yMax], [$b yMax]) + max([$a yMin], [$b yMin])) / 2}]
      }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set covered 1
      }
    }
    check $covered "soft blockage between $pair"
  }
}

set halo [expr {round(10.0 * $dbu) - 1}]
set rows_in_halo 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$r xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$r xMax] &&
        [$r yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$r yMax]} {
      incr rows_in_halo
    }
  }
}
check {$rows_in_halo == 0} "no row within the 10 um macro halo ($rows_in_halo found)"

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Signals route on Metal1 to Metal5 in the flow's settings. The grid uses
# TopMetal1 and TopMetal2, Metal1 rails, and Metal5 only over macros. Via
# landing pads (under 5 um) on the layers between are part of the vias.

set settings ""
foreach file [glob $project_dir/flow/*.tcl] {
  set handle [open $file]
  append settings [read $handle]
  close $handle
}
set routing [regexp -all -inline -- {set_routing_layers\s+-signal\s+(\S+)} $settings]
check {[llength $routing] > 0} "the flow sets its signal routing layers"
foreach {line layers} $routing {
  check {[regexp {^Metal[1-5]-Metal[1-5]$} $layers]} "signal layers $layers within Metal1 to Metal5"
}

set stray 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || max([$shape getDX], [$shape getDY]) < 5 * $dbu} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2 Metal1}} continue
      # A macro grid covers its macro and the 10 um halo around it
      # (flow/pdn.tcl): its Metal5 straps may run on past the macro's edge
      # to a core TopMetal1 strap inside the halo, where no cell stands.
      # In run 29 the TopMetal1 pitch of 63.0 um put such straps 1.3 and
      # 1.7 um past two trie macros.
      set inside 0
      if {$layer eq "Metal5"} {
        foreach inst $macros {
          set m [$inst getBBox]
          if {[$shape xMin] >= [$m xMin] - $halo && [$shape xMax] <= [$m xMax] + $halo &&
              [$shape yMin] >= [$m yMin] - $halo && [$shape yMax] <= [$m yMax] + $halo} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        incr stray
        if {$stray <= 5} {
          puts "      [$net getName] on $layer at ([um [$shape xMin]], [um [$shape yMin]])"
        }
      }
    }
  }
}
check {$stray == 0} "grid only on Metal1 rails, TopMetal1, TopMetal2 and Metal5 over macros and their halos ($stray stray shapes)"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Every flop outside the TAP and boundary-scan register is a scan flop, and
# every clock gate takes its test enable from logic rather than a tie.

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      incr plain
      if {$plain <= 5} {
        puts "      not a scan flop: [$inst getName]"
      }
    }
  }
}
check {$scan > 0 && $plain == 0} "$scan scan flops, $plain plain flops outside the TAP"

set gates 0
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    incr tied
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      incr tied
    }
  }
}
check {$tied == 0} "$gates clock gates with a test enable from logic ($tied tied or open)"

# ---------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
