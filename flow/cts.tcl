# ===========================================================================
# cts.tcl : clock trees and their legalization
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_timing_views
read_db $build_dir/3_2_detail_place.odb
apply_dont_use
set_estimate_rc slow
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_flow_sdc
flow_exceptions

# Clock trees
# The Liberty fanout limit of 8 holds on the tree too, so leaf clusters
# take at most 8 sinks. Repeaters 100 um apart gave trunks of 18 buffers
# and 3.2 ns of latency, so they stand 200 um apart. The tree builder puts the SRAM clock pins on a tree
# of their own, which arrives ahead of the register tree.
# Left to choose, the builder took sg13g2_buf_16 for 4,119 of its buffers,
# 0.187 mm2 or 9% of the cell area, and packed 40 um squares of the beam
# banks from 70% to over 90% utilization, where detailed routing did not
# converge. Leaves and trunks take buf_4 and buf_8, and only the root the
# buf_16. Its default non-default rule doubled the spacing of 653 clock
# nets down to the leaves; the violations left after ten routing
# iterations lay between such nets and signals on Metal2, so the tree is
# built with default rules.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 4 \
  -distance_between_buffers 200 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Tree buffers across a macro from their loads
# The tree builder is obstruction aware by default: a buffer that it puts
# inside a macro is moved to the macro's nearer edge. In run 48 the
# buffers of the channel east of the bigram and unigram column (x 2,221
# to 2,557 um) were so moved to its west edge, 400 um from their loads,
# and 27 tree nets crossed a macro. One of them, clknet_8_236, was routed
# around the column's south end (0.835 pF), and its leaves came 1.2 ns
# late, which broke hold on the scan paths into the output queue. A
# buffer whose every load lies across one macro, along the straight line
# from the buffer, is moved to its loads' centre, with its dummy loads,
# unless that centre lies in a macro; its parent may then follow, so that
# one net, with one load, crosses the macro.
proc segment_crosses_box {x0 y0 x1 y1 box} {
  set t0 0.0
  set t1 1.0
  set dx [expr {double($x1 - $x0)}]
  set dy [expr {double($y1 - $y0)}]
  foreach {p q} [list [expr {-$dx}] [expr {$x0 - [$box xMin]}] $dx [expr {[$box xMax] - $x0}] \
                      [expr {-$dy}] [expr {$y0 - [$box yMin]}] $dy [expr {[$box yMax] - $y0}]] {
    if {$p == 0} {
      if {$q <= 0} { return 0 }
      continue
    }
    set t [expr {$q / $p}]
    if {$p < 0} {
      if {$t > $t1} { return 0 }
      if {$t > $t0} { set t0 $t }
    } else {
      if {$t < $t0} { return 0 }
      if {$t < $t1} { set t1 $t }
    }
  }
  return [expr {$t1 - $t0 > 1e-6}]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_buffers_across_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set moved 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set count 0
    foreach driver [$block getInsts] {
      if {![string match clkbuf_* [$driver getName]]} continue
      set out ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
      }
      if {$out eq ""} continue
      lassign [inst_center $driver] bx by
      set loads {}
      set dummies {}
      foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
          lappend dummies $inst
        } else {
          lappend loads $inst
        }
      }
      if {[llength $loads] == 0} continue
      set across 0
      foreach box $macros {
        set all 1
        foreach inst $loads {
          lassign [inst_center $inst] lx ly
          if {![segment_crosses_box $bx $by $lx $ly $box]} { set all 0; break }
        }
        if {$all} { set across 1; break }
      }
      if {!$across} continue
      set sx 0
      set sy 0
      foreach inst $loads {
        lassign [inst_center $inst] lx ly
        incr sx $lx
        incr sy $ly
      }
      set cx [expr {$sx / [llength $loads]}]
      set cy [expr {$sy / [llength $loads]}]
      set inside 0
      foreach box $macros {
        if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} { set inside 1 }
      }
      if {$inside} continue
      set dx [expr {$cx - $bx}]
      set dy [expr {$cy - $by}]
      foreach inst [concat [list $driver] $dummies] {
        lassign [$inst getLocation] ix iy
        $inst setLocation [expr {$ix + $dx}] [expr {$iy + $dy}]
      }
      puts [format "CLOCK BUFFER ACROSS MACRO %s: %d loads, moved %.1f um" \
        [$driver getName] [llength $loads] [expr {hypot($dx, $dy) / $dbu}]]
      incr count
    }
    incr moved $count
    if {$count == 0} break
  }
  puts "CLOCK BUFFERS ACROSS MACROS: $moved moved"
}
clock_buffers_across_macros

# Clock buffers over the fanout limit
# The tree builder left the ring_clk root buffer with 32 loads against the
# limit of 8. Such loads are split by position into groups of at most 8,
# each behind its own buffer, so that every sink keeps the same depth.
proc split_clock_fanout {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach driver [get_cells clkbuf_*] {
    set net   [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $limit} continue
    set placed {}
    foreach pin $loads {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      lappend placed [list [$box xMin] [$box yMin] $pin]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $placed] + $limit - 1) / $limit}]
    set size   [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      set pins {}
      foreach item $group {
        lassign $item pin_x pin_y pin
        incr x $pin_x
        incr y $pin_y
        lappend pins $pin
      }
      set count [llength $group]
      set name  [get_full_name $driver]_split[incr ::clock_split_count]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins \
        -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    }
    puts "CLOCK FANOUT [get_full_name $driver]: [llength $loads] loads in $groups groups"
  }
}
set ::clock_split_count 0
split_clock_fanout 8

# Early branches for two port registers
# Each takes its clock from a cell on the clock pad's own net, placed
# beside it, ahead of the tree and of every repair.
# - tdo leaves on the falling tck edge and must reach its pin 15 ns before
#   the next rising edge. Behind the tree of the boundary-scan and TAP
#   sinks around the die (up to 2.8 ns) and the pad into its 5 pF load it
#   keeps only about 0.1 ns, so its two registers take tck through an
#   inverter.
# - rx_ready has 6.7 ns from the rx_clk pin edge to its pin, of which its
#   pad takes 4.4 ns into the 10 pF board load, and through the 2.2 ns tree
#   it missed by 1.87 ns after repair, so it takes rx_clk through a buffer.
proc early_clock {pad master cell net_name flops} {
  set block [ord::get_db_block]
  set root  [[[$block findInst $pad] findITerm p2c] getNet]
  set early [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell]
  set net   [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$early findITerm A] connect $root
  foreach iterm [$early getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  set x 0
  set y 0
  foreach name $flops {
    set flop  [$block findInst $name]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $net
    set box [$flop getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  $early setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $early setPlacementStatus PLACED
  puts "EARLY CLOCK from [$root getName] through $cell to [llength $flops] registers"
}
early_clock u_pad_tck sg13g2_inv_4 tdo_clock_inv tdo_clock \
  {{u_core.u_tap.tdo$_DFF_NN0_} {u_core.u_tap.tdo_en$_DFF_NN0_}}
early_clock u_pad_rx_clk sg13g2_buf_4 rx_ready_clock_buf rx_ready_clock \
  {{u_core.u_rx.rx_ready$_DFF_PN0_}}

# A buffer beside the rx_clk pad
# The pad's core-side output drove about 2,000 um of wire, from the pad
# on the west edge to the early rx_ready buffer at the north-west corner
# and to the register and macro tree roots, and reached 1.278 ns of slew
# at the slow corner against the pad's 1.2 ns in run 24. An sg13g2_buf_16
# placed at the core edge nearest the pad now takes all three branches,
# so the pad drives only a few microns.
proc pad_clock_buffer {pad master cell} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $pad] findITerm p2c]
  set net   [get_nets [[$iterm getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set dbu   [$block getDbUnitsPerMicron]
  set pin   [$iterm getBBox]
  set core  [$block getCoreArea]
  set margin [expr {10 * $dbu}]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, ([$pin yMin] + [$pin yMax]) / 2))}]
  insert_buffer -buffer_cell $master -net $net -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $cell -net_name ${cell}_net
  set load  [lindex $loads 0]
  set sink  [sta::sta_to_db_inst [get_cells -of_objects $load]]
  [[$sink findITerm [get_property $load lib_pin_name]] getNet] setSigType CLOCK
  puts "PAD CLOCK BUFFER $pad: [llength $loads] loads behind $cell"
}
pad_clock_buffer u_pad_rx_clk sg13g2_buf_16 rx_clk_pad_buf

# Constraints with the tree built
set ::clock_tree_built 1
read_flow_sdc
flow_exceptions
estimate_parasitics -placement
report_clock_skew
report_stage_timing cts_tree

# Legalization of the tree buffers
detailed_placement
estimate_parasitics -placement

save_stage 4_1_cts

# report_clock_skew stops on an assertion once the cells have moved, so
# only the paths are reported here.
set report $build_dir/reports/4_1_cts.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
