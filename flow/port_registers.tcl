# ===========================================================================
# port_registers.tcl : port registers held beside their pads
# ===========================================================================

source [file dirname [info script]]/port_trace.tcl

# Each port's registers are fixed 15 um inside the core edge, level with
# their pad, while the cells are spread, so that the logic between them
# gathers at the pads. An output's logic between its registers and its pad
# is held there too: in run 23 the boundary-scan mux of rx_ready, pulled
# towards the TAP, stood 520 um from its register and its pad, and the pin
# missed its budget by 0.105 ns. Where a macro stands there, they move past its
# nearer end. They stand in ranks of eight 6 um apart, because the timing
# repair inside global placement stops (RSZ-2008) on a net whose pins all
# lie on one point. They are released before repair and legalization.
proc hold_port_registers {} {
  global port_inputs port_outputs
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set inset [expr {round(15.0 * $dbu)}]
  set clear [expr {round(30.0 * $dbu)}]
  set pitch [expr {round(6.0 * $dbu)}]
  set held {}
  foreach port [concat $port_inputs $port_outputs] {
    set pad [$block findInst u_pad_$port]
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] <= [$core xMin]} {
      set x [expr {[$core xMin] + $inset}]
      set rank [list $pitch 0 0 $pitch]
    } elseif {[$box xMin] >= [$core xMax]} {
      set x [expr {[$core xMax] - $inset}]
      set rank [list -$pitch 0 0 $pitch]
    } else {
      set y [expr {[$core yMax] - $inset}]
      set rank [list 0 -$pitch $pitch 0]
    }
    foreach macro [all_macros] {
      set m [$macro getBBox]
      if {$x > [$m xMin] - $clear && $x < [$m xMax] + $clear &&
          $y > [$m yMin] - $clear && $y < [$m yMax] + $clear} {
        if {$x - [$m xMin] < [$m xMax] - $x} {
          set x [expr {[$m xMin] - $clear}]
        } else {
          set x [expr {[$m xMax] + $clear}]
        }
      }
    }
    lassign $rank across_x across_y along_x along_y
    set count 0
    foreach inst [concat [port_registers $port] [pad_logic $port]] {
      if {[$inst getPlacementStatus] eq "FIRM"} continue
      set row [expr {$count / 8}]
      set column [expr {$count % 8 - 4}]
      $inst setLocation [expr {$x + $row * $across_x + $column * $along_x}] \
                        [expr {$y + $row * $across_y + $column * $along_y}]
      incr count
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "PORT REGISTERS held: [llength $held]"
  return $held
}

proc release_port_registers {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
