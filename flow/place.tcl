# ===========================================================================
# place.tcl : timing-driven global placement
# ===========================================================================

source [file dirname [info script]]/setup.tcl
open_stage 2_5_pdn
set_estimate_rc slow
set_routing_layers -signal Metal2-Metal5

# Global placement
# Rebuffering inside timing-driven placement aborts on a clock generated on
# an output port (tx_clk), so that clock is removed while the cells are
# spread and the constraints are read again afterwards. Routability-driven
# mode is left off: its estimate counts the SRAM obstructions on Metal1 to
# Metal4 as overflow and loops without gain, so congestion is judged at
# global routing.
read_flow_sdc
delete_generated_clock [get_clocks tx_clk]
source $project_dir/flow/port_registers.tcl
set held [hold_port_registers]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
release_port_registers $held
global_connect
save_stage 3_1_global_place
