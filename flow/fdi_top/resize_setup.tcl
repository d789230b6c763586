# =============================================================================
# resize_setup.tcl
# Scan enable freed for placement repair
# =============================================================================

# The SDC holds the scan controls at 0, and repair_design leaves a constant
# net alone. They are freed here so that scan_en's 10,000 loads get a buffer
# tree, and the scan_clk and scan_mode nets to the six clock muxes are
# buffered too (1.8 ns of slew unbuffered).
unset_case_analysis [get_ports {scan_en scan_mode scan_clk}]

# The scan enable is held in both modes and shifts at 5 ns, so its tree needs
# slew, not speed. Left to choose, the placement repair built it from 252
# BUFx24 and 31 BUFx16f (120 um2). Barred for this repair only, the repair of
# the three nets takes BUFx8 and smaller (77 um2 less in all) and the worst SE
# pin slew is 118 ps at SS, under the 272 ps that the 15% margin leaves of
# 0.32 ns. The bar lasts for this stage's session; port buffers placed before
# it keep their sizes.
set_dont_use [get_lib_cells {BUFx24_* BUFx16f_* BUFx12f_* BUFx12_* BUFx10_*}]
