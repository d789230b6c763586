# =============================================================================
# resize_setup.tcl
# Scan enable freed for placement repair
# =============================================================================

# The SDC holds scan_en at 0, and repair_design leaves a constant net alone.
# It is freed here so that its 5,500 loads get a buffer tree.
unset_case_analysis [get_ports scan_en]

# The scan enable is held in both modes and shifts at 5 ns, so its tree needs
# slew, not speed. Left to choose, the placement repair built it from 143
# BUFx24 and 10 BUFx16f (66 um2, 0.8 points of utilization). Barred for this
# repair only, the same tree takes 150 BUFx8 (26 um2) and its worst SE pin
# slew is 123 ps at SS against 84 ps with BUFx24, under the 272 ps that the
# 15% margin leaves of 0.32 ns. The bar lasts for this stage's session.
set_dont_use [get_lib_cells {BUFx24_* BUFx16f_* BUFx12f_* BUFx12_* BUFx10_*}]
