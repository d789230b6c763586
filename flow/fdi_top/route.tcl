# =============================================================================
# route.tcl
# Clean global route and summary after its repair
# =============================================================================

source [file join [file dirname [info script]] report.tcl]

# The stock flow prints overflow only for its first route. The incremental
# routes after repair print none, so the repaired netlist is routed once more
# from scratch, and the overflow of the guides that detailed routing uses
# stands in the log.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_final_congestion.rpt \
  -congestion_iterations 30 -verbose

estimate_parasitics -global_routing
top_report 5_1_grt_top
