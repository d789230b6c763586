# =============================================================================
# floorplan.tcl
# Partition and SRAM placement of the top level
# =============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_south [expr {[$core yMin] / double($dbu)}]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# 73.44 um is 272 rows and 1,530 M4 tracks, so every copy lands on the same
# row and track phase as u_lane3, which is flush with the core's south edge.
set lane_pitch 73.44
set lane_west  5.184

set lane_south {}
for {set lane 0} {$lane < 4} {incr lane} {
  set y [expr {$core_south + (3 - $lane) * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list $lane_west $y] -orientation R0 -exact
  lappend lane_south $y
}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# Column A faces its pins west to the write channel, column B is mirrored so
# that its pins face east to the top logic. The write channel is 9.776 um
# wide east of the partitions, whose width comes from their abstract.
set lane_width [expr {[[[$block findInst u_lane0] getMaster] getWidth] / double($dbu)}]
set column_a   [expr {$lane_west + $lane_width + 9.776}]
set column_b   [expr {$column_a + 8.4}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 16} {
  utl::error FLW 920 "Expected 16 fakeregfile_128x64 instances, found [llength $srams]."
}

set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]

# The pair is centred on its partition. 0.144 um keeps the SRAM pins on the
# M4 tracks.
set pair_offset 0.144

for {set lane 0} {$lane < 4} {incr lane} {
  set partition [$block findInst u_lane$lane]

  # Rank the four banks by the height of the lane_data bits that feed them,
  # so that each SRAM sits level with its own write bus.
  set ranked {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set sum 0
    for {set bit [expr {64 * $bank}]} {$bit < 64 * ($bank + 1)} {incr bit} {
      set box [[$partition findITerm "lane_data\[$bit\]"] getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend ranked [list $bank [expr {$sum / 64.0}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  set south [lindex $lane_south $lane]
  set slots [list \
    [list $column_a [expr {$south + $pair_offset + $sram_height}] R0] \
    [list $column_b [expr {$south + $pair_offset + $sram_height}] MY] \
    [list $column_a [expr {$south + $pair_offset}] R0] \
    [list $column_b [expr {$south + $pair_offset}] MY]]

  foreach entry $ranked slot $slots {
    set bank [lindex $entry 0]
    # Names from the flattened netlist keep their brackets escaped.
    set pattern "*.g_lane?$lane?.g_bank?$bank?.u_sram.u_macro"
    set matches {}
    foreach inst $srams {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      utl::error FLW 921 "No single SRAM of lane $lane, bank $bank."
    }
    lassign $slot x y orientation
    place_macro -macro_name [[lindex $matches 0] getName] -location [list $x $y] \
      -orientation $orientation -exact
  }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# A soft keep-out 1 um deep along column B's pin face keeps the placer's logic
# away from the SRAM pins. Hold buffers that repair adds later may still use it.
set pin_face [expr {$column_b + $sram_width}]
foreach south $lane_south {
  set y0 [expr {$south + $pair_offset}]
  set y1 [expr {$y0 + 2 * $sram_height}]
  create_blockage -region [list $pin_face $y0 [expr {$pin_face + 1.0}] $y1] -soft
}

# -----------------------------------------------------------------------------
# Write-mask ties
# -----------------------------------------------------------------------------

# Every SRAM writes whole words, so its wmask_in pins are tied high. The
# flow's tie repair gives each pin a tie cell of its own (1,024 at this
# level). One tie cell now drives each group of 16 pins.
set tie_group 16
set merged 0
foreach sram $srams {
  set group_net ""
  for {set bit 0} {$bit < 64} {incr bit} {
    set iterm [$sram findITerm "wmask_in\[$bit\]"]
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 1030 "[$sram getName]/wmask_in\[$bit\] is not driven by a tie cell."
    }
    if {$bit % $tie_group == 0} {
      set group_net $net
      continue
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      utl::error FLW 1031 "The tie net of [$sram getName]/wmask_in\[$bit\] has other loads."
    }
    set tie [$driver getInst]
    $iterm disconnect
    $iterm connect $group_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr merged
  }
}
utl::info FLW 1032 "$merged write-mask tie cells removed, one left for every $tie_group pins."

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
