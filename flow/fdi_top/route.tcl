# =============================================================================
# route.tcl
# Slew repair after the hold repair of global route, and a clean global route
# =============================================================================

source [file join [file dirname [info script]] report.tcl]

# The stock step repairs slew before hold. Its hold repair then puts delay
# cells (HB*xp67, the weakest drives in the library) ahead of the SRAM write
# pins, where some drive a whole write-channel wire: 57 pins over the 0.32 ns
# limit in top5-full, worst 0.525 ns. Slew is repaired once more after them,
# hold is checked again, and slew once more after any new delay cells.
utl::info FLW 980 "After the stock repair: [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance violations;\
  hold [format %.1f [sta::worst_slack -min]] ps."
global_route -start_incremental
repair_design_helper
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 981 "After the second repair: [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance violations;\
  hold [format %.1f [sta::worst_slack -min]] ps,\
  setup [format %.1f [sta::worst_slack -max]] ps."
check_placement -verbose

estimate_parasitics -global_routing
top_report 5_1_grt_top
