# =============================================================================
# place.tcl
# Setup repair and reports after detailed placement
# =============================================================================

set block  [ord::get_db_block]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_place_timing.rpt

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

# The partitions' views count their arcs from the clock pins, whose registers
# sit a tree's insertion later, and the top's tree is balanced to that. With
# ideal clocks the pins get it as negative latency, so repair sees the timing
# of the balanced tree.
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# Global placement pulls each port buffer towards its loads: on the placed
# top of release-2, 322 of 2,271 port buffers stood more than 10 um from
# their pins and 48 more than 50 um, up to 177 um (scan_in[58], whose input
# buffer then read 0.350 ns at its A pin at sign-off). They go back to their
# pins ahead of the setup repair, which then sees the wire on the buffer's
# far side and can repair it.
port_buffers_to_pins 10
detailed_placement
foreach pin {core_clk rx_clk} {
  set_clock_latency [expr {-[view_insertion slow $pin mid] * 1e12}] [get_pins u_lane*/$pin]
}

# The paths from the partitions' outputs miss by far more than the stock flow
# repairs before the tree, so setup is repaired once more here. Hold waits for
# the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Port and repair buffers came after the grid, so their supply pins are
# joined here.
global_connect

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# The top's cells and SRAMs over the core less the partition footprints.
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq "fdi_lane"} {
    set free [expr {$free - $area}]
  } else {
    set used [expr {$used + $area}]
    if {![$master isBlock]} {
      incr cells
    }
  }
}
set utilization [expr {100.0 * $used / $free}]

set out [open $report w]
puts $out [format "Top cells (taps included)   %d" $cells]
puts $out [format "Cell and SRAM area          %.1f um2" [expr {$used / $dbu / $dbu}]]
puts $out [format "Core less partitions        %.1f um2" [expr {$free / $dbu / $dbu}]]
puts $out [format "Utilization                 %.1f %%" $utilization]
puts $out ""
close $out

# -----------------------------------------------------------------------------
# Setup at the slow corner
# -----------------------------------------------------------------------------

set out [open $report a]
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
  if {[llength $paths]} {
    puts $out [format "%-9s worst setup slack %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}
close $out
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -scenes slow -fields {slew capacitance fanout} -digits 1 >> $report
