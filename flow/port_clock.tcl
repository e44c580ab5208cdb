# ===========================================================================
# port_clock.tcl : early clock branch for the rx_ready register
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
open_routing_stage 4_7_capture_fast slow
set block [ord::get_db_block]

# Early rx_clk branch for the rx_ready register
# rx_ready has 6.7 ns from the rx_clk pin edge to its pin, of which its
# pad takes 4.4 ns into the 10 pF board load, and through the 2.2 ns tree
# it missed by 1.87 ns after repair. Its register takes rx_clk from a
# buffer on the pad's own net, placed beside it. The paths that it starts
# lose hold, repaired here, and those that it ends lose setup, which the
# repair at global route takes up. Done in a session of its own, because a
# database edited this way stopped setup repair after global routing with
# EST-0104.
set register [$block findInst {u_core.u_rx.rx_ready$_DFF_PN0_}]
set root     [[[$block findInst u_pad_rx_clk] findITerm p2c] getNet]
set early    [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] rx_ready_clock_buf]
set early_net [odb::dbNet_create $block rx_ready_clock]
$early_net setSigType CLOCK
[$early findITerm A] connect $root
[$early findITerm X] connect $early_net
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect $early_net
$early setLocation [[$register getBBox] xMin] [[$register getBBox] yMin]
$early setPlacementStatus PLACED
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage_timing rx_ready_clock
save_stage 4_8_port_clock
