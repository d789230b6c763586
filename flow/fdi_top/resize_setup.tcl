# =============================================================================
# resize_setup.tcl
# Scan enable freed for placement repair
# =============================================================================

# The SDC holds the scan controls at 0, and repair_design leaves a constant
# net alone. They are freed here so that scan_en's 10,000 loads get a buffer
# tree, and the scan_clk and scan_mode nets to the six clock muxes are
# buffered too (1.8 ns of slew unbuffered).
unset_case_analysis [get_ports {scan_en scan_mode scan_clk}]
