# ===========================================================================
# eco_final.tcl : a last slow-corner sizing ECO, with a setup margin
# ===========================================================================
# The sizing ECO of eco_sizing.tcl once more, on the extraction of the
# database after the gated-root stage, with setup repaired to a margin of
# 0.25 ns. In run 35 stage 5_8 met setup in the resizer's own view
# (0.000 ns), and after its reroute the sign-off extraction read -0.094 ns
# at the slow corner (19 endpoints, from u_writeback.index[0] to the beam
# store's word registers); on the worst path an sg13g2_nand3_1 drove
# 102 fF in 1.14 ns. With a margin of 0.1 ns this stage reached +0.103 ns
# in its own view, and the sign-off extraction of its reroute read
# -0.060 ns (8 endpoints, the same paths): a shift of 0.163 ns. The
# margin of 0.25 ns covers that shift.

# eco.tcl runs the setup repair wherever the worst slack is under this
# margin, not only under zero (run 39: the stage opened at +0.107 ns and,
# before that change, did nothing).
set ::eco_setup_margin 0.25

rename repair_timing repair_timing_without_margin
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    lappend args -setup_margin 0.25
  }
  repair_timing_without_margin {*}$args
}

source [file dirname [info script]]/eco_sizing.tcl
