# ===========================================================================
# pdn.tcl : core ring, mesh and SRAM supply straps
# ===========================================================================

source [file dirname [info script]]/setup.tcl
open_stage 2_4_scan

# Supply nets
# Every SRAM's periphery (VDD!) and array (VDDARRAY!) take the one core
# supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The TopMetal1 straps carry the via stacks that feed the Metal1 rails, so
# their pitch sets the length of rail that each stack feeds. At 75.6 um a
# VDD rail by the east core edge carried 74.6% of Metal1's DC limit at
# 1.25 times the BIST currents in run 26, against 70%; 63.0 um shortens
# every rail segment by a sixth.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 63.0 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Upright SRAMs
# Their supply pins run north-south on Metal4, so Metal5 straps cross them.
# VDD! covers only the 39 um next to the pin edge, so the pitch is held
# below that to land a VDD strap on it in either orientation.
define_pdn_grid -name sram_upright -macro -cells $sram_kinds -orient {R0 MX R180 MY} \
  -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -spacing 4.0 -pitch 24.0 \
  -offset 6.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Turned SRAMs
# Their Metal4 supply pins run east-west, parallel to Metal5, so TopMetal1
# straps reach them through stacked vias.
define_pdn_grid -name sram_turned -macro -cells $sram_kinds -orient {R90 R270 MXR90 MYR90} \
  -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 24.0 \
  -offset 6.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

save_stage 2_5_pdn
