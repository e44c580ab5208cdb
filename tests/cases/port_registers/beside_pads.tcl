# ===========================================================================
# beside_pads.tcl : port registers moved beside their pads
# ===========================================================================
# Reads the register lines that check_port_registers.tcl printed (file in
# REGISTERS) and writes the database OUT with each listed register 60 um
# inside the core edge that faces its pad. The check must pass on it, and
# fail on it with PORT_DISTANCE_UM=300, because a register shared by
# rx_valid and rx_first then sits two pad pitches from one of them.

source [file dirname [info script]]/../../../flow/setup.tcl
open_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_detail_place"}]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [expr {60 * [$block getDbUnitsPerMicron]}]

set handle [open $::env(REGISTERS)]
foreach line [split [read -nonewline $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ni {west east north} || [llength $fields] != 7} continue
  set port [lindex $fields 1]
  set inst [$block findInst [lindex $fields 5]]
  set pad  [$block findInst u_pad_$port]
  set box  [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [lindex $fields 0] {
    west  { set x [expr {[$core xMin] + $inset}] }
    east  { set x [expr {[$core xMax] - $inset}] }
    north { set y [expr {[$core yMax] - $inset}] }
  }
  $inst setLocation $x $y
}
close $handle

write_db $::env(OUT)
