# =============================================================================
# eco_load.tcl
# Routed top with extracted parasitics for an ECO round
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common final_report.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Every corner reads the one extracted SPEF for itself
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

if {[file exists $::env(PLATFORM_DIR)/fastroute.tcl]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

source [file join [file dirname [info script]] eco_procs.tcl]
