# ===========================================================================
# func_no_case.sdc : a bad input for check_scan_enable
# ===========================================================================
# The functional constraints without the case analysis on the TAP's test
# and BIST mode registers, so the scan enable follows rx_valid and is not
# constant. check_scan_enable must fail on it.

set mode func

array set period {
  clk      9.615
  rx_clk   10.0
  ring_clk 50.0
  tck      50.0
}

set rx_input_max  4.5
set rx_input_min  4.5
set tx_output_max 8.7

source [file join [file dirname [info script]] ../../../constraints/common.sdc]
