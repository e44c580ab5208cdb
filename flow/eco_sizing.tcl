# ===========================================================================
# eco_sizing.tcl : a second slow-corner setup ECO, with sizing moves only
# ===========================================================================
# The ECO of eco.tcl, with the resizer's setup repair held to its sizing
# and pin-swap moves. In run 29 the first setup ECO left -0.49 ns on the
# extraction after its reroute (-0.400 ns in its own view before it); its
# buffering move had failed on every try there (RSZ-0075), and in run 26 a
# second setup ECO with that move stopped in the resizer (RSZ-0074).
# The sequence argument of every repair_timing call that eco.tcl makes is
# replaced, so the rest of the ECO (design rules, clock pins, hold, the
# reroute of touched nets and the antenna repair) stays the same.

rename repair_timing repair_timing_with_buffering
proc repair_timing {args} {
  set at [lsearch -exact $args -sequence]
  if {$at >= 0} {
    lset args [expr {$at + 1}] "sizeup,swap"
  }
  repair_timing_with_buffering {*}$args
}

source [file dirname [info script]]/eco.tcl
