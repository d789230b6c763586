# =============================================================================
# route.tcl
# Summary after global route and its repair
# =============================================================================

source [file join [file dirname [info script]] report.tcl]

estimate_parasitics -global_routing
top_report 5_1_grt_top
