# =============================================================================
# eco_shift.tcl
# Shift-mode clock alignment and hold repair on the routed top
# =============================================================================

source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
# registers behind the clock gates would drop out of this session. The gates
# are transparent in shift, so SE is held at 0 here instead.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*"] -filter "name == SE"]

remove_fillers
global_route -start_incremental
set before [eco_snapshot]

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# Walks up a clock net through buffers and clock gates to the first other
# driver, which is one of the six clock muxes
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# The mux input that scan_clk reaches through its buffers
proc scan_input {mux} {
  foreach iterm [[[ord::get_db_block] findInst $mux] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_clk"} {
          return [$iterm getMTerm]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  utl::error FLW 971 "scan_clk reaches no input of $mux."
}

# -----------------------------------------------------------------------------
# Clock alignment
# -----------------------------------------------------------------------------

# In shift, scan_clk reaches the hclk registers about 350 ps and the
# partitions' rx registers 330 to 480 ps before the core_clk registers, since
# the hclk and rx trees are short. That skew made hold misses at the AHB
# outputs and the rx chains' scan outputs. Buffers ahead of the scan input of
# the hclk and rx muxes bring each group's mean arrival at the slow corner to
# that of the core_clk registers. The muxes pass the functional clocks
# unchanged.
set roots [dict create]
sta::worst_slack_cmd max
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] scan_clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict set roots [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
}

proc group_mean {roots mux} {
  sta::worst_slack_cmd max
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] scan_clk] {
    if {[dict get $roots [[sta::sta_to_db_inst [$pin instance]] getName]] eq $mux && [dict exists $corners slow]} {
      lappend times [dict get $corners slow]
    }
  }
  if {![llength $times]} {
    utl::error FLW 972 "No register under $mux."
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc rx_mean {lane} {
  sta::worst_slack_cmd max
  return [expr {[arrival_at u_lane$lane/rx_clk scan_clk slow] + [view_insertion slow rx_clk mid]}]
}

set target [group_mean $roots u_clock_mux_core.u_mux]
set groups [list u_clock_mux_hclk.u_mux {group_mean $roots u_clock_mux_hclk.u_mux}]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend groups u_clock_mux_rx$lane.u_mux [list rx_mean $lane]
}

foreach {mux measure} $groups {
  set input [scan_input $mux]
  set pin   [get_pins $mux/[$input getName]]
  lassign [centre [[$block findInst $mux] getBBox]] x y
  set name  [string map {u_clock_mux_ "" .u_mux ""} $mux]
  set count 0
  while {1} {
    set lack [expr {$target - [eval $measure]}]
    if {$lack < 10e-12 || $count == 40} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name shift_delay_${name}_$count -net_name shift_delay_${name}_$count
    incr count
  }
  utl::info FLW 973 "$mux: $count shift delay buffers, [format %.1f [expr {$lack * 1e12}]] ps short\
    of the core_clk registers' mean of [format %.1f [expr {$target * 1e12}]] ps."
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

repair_timing -hold -hold_margin 5 -max_buffer_percent 5
report_worst_slack -min
report_tns -min
report_checks -path_delay min -format end -group_path_count 20

# -----------------------------------------------------------------------------
# Placement and global route of the changes
# -----------------------------------------------------------------------------

eco_place $before
eco_unroute [eco_touched_nets $before]
global_route -end_incremental

write_db $::env(ECO_OUTPUT)
