# ===========================================================================
# detail_place.tcl : design repair and detailed placement
# ===========================================================================

source [file dirname [info script]]/setup.tcl
open_stage 3_1_stitch
set_estimate_rc slow
set_routing_layers -signal Metal2-Metal5

# Repair
# Long wires, slew, capacitance and the fanout limit of 8 are repaired
# first. The fanout trees that this builds from small buffers cost up to
# 0.9 ns a stage, so setup is repaired after them by sizing and pin swaps
# alone. With buffering and cloning allowed, repair_timing had not ended
# its first pass after 17 minutes on this netlist, while sizing took 44 s.
read_flow_sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap"

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells that placement and repair added
global_connect

save_stage 3_2_detail_place
