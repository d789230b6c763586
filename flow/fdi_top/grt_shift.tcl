# =============================================================================
# grt_shift.tcl
# Shift-mode hold repair on global-route parasitics, and a clean global route
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(SHIFT_INPUT)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. sdc fdi_top_shift.sdc]
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
# registers behind the clock gates would drop out of this session. The gates
# are transparent in shift, so SE is held at 0 here instead.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*"] -filter "name == SE"]

global_route -allow_congestion
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# The tree step repairs shift hold on placement parasitics with 5 ps of
# margin; on the routed top one scan-input path then missed by 8.8 ps
# (top5-full), and flat timing read a partition's first rx chain flop 3.9 ps
# worse than the partition's view did (checks-5). Here, on global-route
# parasitics, the worst shift hold before repair read -6.5 ps (top-route-6),
# and flat timing of a path into a partition reads 4 to 6 ps worse than its
# view, so the repair here takes 10 ps. With 15 ps, 3,457 endpoints fell inside the margin
# and the repair reached its buffer limit at 1,122 cells.
#
# Slew is not repaired in this session. The functional session before it
# repairs slew after its own hold repair; a second slew repair here, on a
# fresh global route, buffered delay cells before SRAM write pins and broke
# their hold by up to 35 ps (top-route-6, first attempt).
set margin 10
report_worst_slack -min
report_tns -min
utl::info FLW 982 "Shift hold before repair [format %.1f [sta::worst_slack -min]] ps;\
  [sta::max_slew_violation_count] slew violations."

global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $margin -max_buffer_percent 3
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -min
report_tns -min
report_checks -path_delay min -format end -group_path_count 20
utl::info FLW 983 "Shift hold after repair [format %.1f [sta::worst_slack -min]] ps;\
  [sta::max_slew_violation_count] slew violations."
check_placement -verbose
global_connect

# The stock flow prints overflow only for its first route. The incremental
# routes after repair print none, so the repaired netlist is routed once more
# from scratch, and the overflow of the guides that detailed routing uses
# stands in the log.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_final_congestion.rpt \
  -congestion_iterations 30 -verbose

write_db $::env(SHIFT_OUTPUT)
