# =============================================================================
# scan_stitch.tcl
# Scan chains of the top level
# =============================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# The clock muxes are the roots of the top's domains. Chains 0 to 30 shift
# the core_clk flops and chain 31 the hclk flops of the AHB slave. The scan
# controls get port buffers too, since the port buffering before placement
# skips them because of their case analysis.
scan_stitch::stitch {
  u_clock_mux_core.u_mux {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30}
  u_clock_mux_hclk.u_mux {31}
} max_length 600 band 2.16 buffer_ports {scan_en scan_mode}

# Supplies of the new buffers
global_connect
