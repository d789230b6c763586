# =============================================================================
# resize_setup.tcl
# Scan enable freed for placement repair
# =============================================================================

# The SDC holds scan_en at 0, and repair_design leaves a constant net alone.
# It is freed here so that its 10,000 loads get a buffer tree.
unset_case_analysis [get_ports scan_en]
