# ===========================================================================
# func.sdc : functional mode, decoding at 104 MHz
# ===========================================================================

set mode func

array set period {
  clk      9.615
  rx_clk   10.0
  ring_clk 50.0
  tck      50.0
}

# Mode
# The layout flow reads this file with flow_modes_free set and leaves both
# modes free, so that the scan enable is buffered and the shift and BIST
# paths are repaired with the functional ones.
if {!([info exists ::flow_modes_free] && $::flow_modes_free)} {
  # Test mode and BIST mode are update registers of the TAP, reset by
  # trst_n and held for the whole mode.
  set_case_analysis 0 [get_pins {u_core.u_tap.test_mode$*/Q}]
  set_case_analysis 0 [get_pins {u_core.u_tap.bist_mode$*/Q}]
}

# Interface budgets
set rx_input_max  4.5
set rx_input_min  4.5
set tx_output_max 8.7

source [file join [file dirname [info script]] common.sdc]
