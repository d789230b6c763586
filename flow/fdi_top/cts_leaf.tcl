# =============================================================================
# cts_leaf.tcl
# Clock leaves split where their slew at TT would reach the limit
# =============================================================================

# The sign-off holds every register clock pin to 60 ps at TT. Global route
# gives the clock layers (M4 to M7) only to clock nets that drive no
# register, so the leaf nets route on M2 and M3, while the tree builder
# times clock wires as M5. On release-9, 15 pins of three leaves ended at
# 60.3 to 63.6 ps, each leaf a BUFx8 driving 30 registers over a box of
# about 14 x 42 um. A same-footprint SLVT driver took them down by 2.4 to
# 3.1 ps only, since the wire's share of the slew dominates.
#
# This session reads the tree, routes it globally at TT (the typical cell
# views, the SRAM's typical view and the partition's typical view) and
# gives each leaf whose worst clock pin reads over SPLIT_PS a second driver:
# the sinks are halved along the longer side of their box, each half gets
# one buffer of the leaf's master at its centroid, and both buffers hang on
# the leaf's parent net, so the depth of the tree stays as it was. On
# release-9, the global route's reading of a leaf's worst pin lay up to
# 10.6 ps below the extracted layout's (mean 0.8 ps above, standard
# deviation 3.6 ps, 171 leaves over 40 ps), so SPLIT_PS is the limit less
# 11 ps. On that route, 68 leaves read over it, all of 30 registers, and the
# worst leaf left whole read 54.7 ps once extracted.
#
# The repairs after global route then time the split tree. The database
# written keeps the tree stage's placement of every other cell.

set split_ps  49.0
set limit_ps  60.0
set min_sinks 8

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(TC_NLDM_LIB_FILES) {
  read_liberty $library
}
# The SRAM has a typical view only
read_liberty $::env(SRAM_LIB)
read_liberty $::env(LANE_ABSTRACT)/fdi_lane_typical.lib
read_db $::env(LEAF_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. sdc fdi_top_func.sdc]
set_propagated_clock [all_clocks]

# The global route settings of the route stage (global_route_setup.tcl)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Worst slew at TT of each net's register clock pins, as net name, worst
# slew and pin count
proc leaf_slews {} {
  set worst [dict create]
  set count [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set net  [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
      dict set worst $net $slew
    }
    dict incr count $net
  }
  set rows {}
  dict for {net slew} $worst {
    lappend rows [list $net $slew [dict get $count $net]]
  }
  return [lsort -real -decreasing -index 1 $rows]
}

proc slew_summary {rows limit} {
  set pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      incr pins
    }
  }
  return [format "worst %.1f ps on %s, %d pins over %.0f ps" \
    [lindex $rows 0 1] [lindex $rows 0 0] $pins $limit]
}

pin_access
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
set rows [leaf_slews]
utl::info FLW 1030 "Global route at TT before the split: [slew_summary $rows $limit_ps]."

# -----------------------------------------------------------------------------
# Split
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Splits one leaf: the driver keeps the half of the sinks on its side of the
# median and moves to their centroid, a new buffer of the same master takes
# the other half from the centroid of theirs
proc split_leaf {net index} {
  set block  [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    return 0
  }
  set input [$buffer findITerm A]
  set parent [$input getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      # Only a net of register clock pins alone is a leaf
      if {[regexp {^(BUF|ICG|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      set xy [$iterm getAvgXY]
      lappend sinks [list $iterm [lindex $xy 1] [lindex $xy 2]]
    }
  }
  if {[llength $sinks] < $::min_sinks} {
    return 0
  }
  set box  [$net getTermBBox]
  set axis [expr {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half  [expr {[llength $sinks] / 2}]
  set first [lrange $sinks 0 [expr {$half - 1}]]
  set second [lrange $sinks $half end]

  set name  clkleaf_split_$index
  set twin  [odb::dbInst_create $block $master $name]
  set wires [odb::dbNet_create $block ${name}_net]
  $wires setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $wires setNonDefaultRule $rule
  }
  [$twin findITerm A] connect $parent
  [$twin findITerm Y] connect $wires
  foreach sink $second {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $wires
  }
  foreach {inst group} [list $buffer $first $twin $second] {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set n [llength $group]
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x / $n - $box / 2}] [expr {$y / $n}]
    $inst setPlacementStatus PLACED
  }
  return 1
}

set before [eco_snapshot]
set index 0
foreach row $rows {
  lassign $row name slew pins
  if {$slew <= $split_ps} {
    break
  }
  set net [sta::sta_to_db_net [get_nets $name]]
  if {[split_leaf $net $index]} {
    utl::info FLW 1031 [format "Leaf %s (%d pins, %.1f ps) split." $name $pins $slew]
    incr index
  }
}
global_connect
eco_place $before
utl::info FLW 1032 "$index leaves split at $split_ps ps."

# The split read again on a fresh global route
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
utl::info FLW 1033 "Global route at TT after the split: [slew_summary [leaf_slews] $limit_ps]."

write_db $::env(LEAF_OUTPUT)
