# =============================================================================
# route.tcl
# Repair after global route: SRAM crossings, setup margin, hold, slew
# =============================================================================

source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] sram_crossing.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

utl::info FLW 980 "After the stock repair: [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance violations;\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps."
global_route -start_incremental

# Buffers after the delay cells whose write nets cross their SRAM, ahead of
# the hold repair, which then sees their delay
sram_crossing_buffers
partition_output_buffers
partition_input_buffers
port_buffers_to_pins 10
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
#
# The global route's estimate misses slew on the longest wires. On
# release-4 the net from place9561, a BUFx3 (LVT) at the top edge, to one
# inverter 207 um below it (HPWL 207 um, the longest of the die) read no
# violation here and 333 ps at SS once routed and extracted, and its driver
# has no faster twin of the same footprint for the final swaps. Of the
# placed top's nets, 24 span more than 150 um. Wires are therefore cut at
# 150 um here, ahead of the hold repair, which then sees the new repeaters;
# on a copy of release-4's global route this took 62 cells and cleared its
# 22 slew violations, with setup 3.6 ps lower.
repair_design -slew_margin 25 -max_wire_length 150 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2
repair_design -slew_margin 25 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 981 "After the second repair: [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance violations;\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps."

# On release-2 this step ended at hold -0.1 ps with the 8 ps margin asked,
# and the routed layout read -3.4 ps at FF ahead of the final swaps and
# -1.3 ps after them, at an SRAM write pin behind an RVT delay cell that has
# no slower twin. Between the hold repair, which aims at the margin on
# incremental estimates, and the line above, the slew repair and the global
# route of the new cells took the margin back; which of them did was not
# read on release-2. While the fresh global route reads hold under half the
# margin, hold and slew are repaired again, in at most two more rounds, each
# ending with a fresh global route.
set margin $::env(HOLD_SLACK_MARGIN)
for {set round 1} {$round <= 2 && [sta::worst_slack -min] < 0.5 * $margin} {incr round} {
  set before [sta::worst_slack -min]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -max_buffer_percent 1
  repair_design -slew_margin 25
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 1014 [format "Hold round %d: %.1f to %.1f ps; %d slew violations; setup %.1f ps." \
    $round $before [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::worst_slack -max]]
}
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew capacitance}
check_placement -verbose

top_report 5_1_grt_top
