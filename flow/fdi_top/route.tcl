# =============================================================================
# route.tcl
# Repair after global route: SRAM crossings, setup margin, hold, slew
# =============================================================================

source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] sram_crossing.tcl]

utl::info FLW 980 "After the stock repair: [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance violations;\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps."
global_route -start_incremental

# Buffers after the delay cells whose write nets cross their SRAM, ahead of
# the hold repair, which then sees their delay
sram_crossing_buffers
partition_output_buffers
partition_input_buffers
detailed_placement

# The long nets from the partitions' scan outputs to the top's south edge
# lost 26 to 63 ps between this step and the extracted layout
# (top-route-6: scan_out[44] +42.8 ps here, -20.5 ps in the final report),
# so setup is repaired here with 60 ps in hand. On the global route of
# top-route-6 that took 13 cells, 11 of them to the low-Vt flavour, and
# brought scan_out[44] from +25.2 to +79.4 ps.
repair_timing -setup -setup_margin 60 -verbose

# The stock step repairs slew before hold. Its hold repair then puts delay
# cells (HB*xp67, the weakest drives in the library) ahead of the SRAM write
# pins, where some drive a long wire: 57 pins over the 0.32 ns limit in
# top5-full, worst 0.525 ns. Hold is repaired after the buffers above, and
# slew once more after any new delay cells. On top-route-6, five pins that
# the stock 15% margin left alone here ended 0.2 to 10 ps over the limit
# once extracted, so slew is repaired here to 25% below it.
repair_design -slew_margin 25 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2
repair_design -slew_margin 25 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 981 "After the second repair: [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance violations;\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps."
check_placement -verbose

top_report 5_1_grt_top
