# =============================================================================
# final.tcl
# Summary from the extracted layout at each corner
# =============================================================================

source [file join [file dirname [info script]] report.tcl]

# The stock report reads the SPEF once, which leaves the fast corner's hold a
# few ps off. Each corner reads it again for itself.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
top_report 6_final_top
