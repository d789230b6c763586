# =============================================================================
# vt_swap.tcl
# Threshold-voltage swaps for the routed top: the list of swaps
# =============================================================================

# The last few slew and hold misses of the routed top are repaired here by
# swapping a cell for its twin in the other threshold flavour. The twins of
# the kit's RVT and LVT libraries have the same outline and the same pin
# shapes, which this script checks for every swap, so the routing stays as
# it is and the layout needs no detailed routing again.
#
# This step runs in a session of its own ahead of the final stage, on the
# routed database. It extracts the layout with the kit's rules, reads the
# result at each corner, and then:
#   - drives each net with a pin within SLEW_MARGIN of its slew limit from
#     the LVT twin of its RVT driver, where the hold slack through that
#     driver stays above HOLD_FLOOR;
#   - for each setup path under SETUP_FLOOR, swaps the RVT cells of the
#     path to LVT from its start, where hold through each stays above
#     HOLD_FLOOR, until the endpoint reaches the floor;
#   - for each hold path under HOLD_FLOOR, swaps its launching register and
#     then the cells after it from LVT to RVT, where setup through each
#     stays above SETUP_FLOOR, until the endpoint reaches the floor.
# A swap that breaks its condition is undone. The swaps that stand are
# written to VT_SWAP_LIST, which final_swap_apply.tcl applies in the final
# report before the stock step writes the final database. This session does
# not write a database: OpenRCX reorders the wires it extracts, and a
# database written after it (commit 9708340, which swapped and wrote in one
# session) lost shapes that the router had drawn. What is left is reported,
# and the sign-off command judges the layout in both modes. The check of
# shift mode is left to it: this step sees the functional constraints only.
#
# On release-1 the routed top ended with 12 pins 1 to 7 ps over the 320 ps
# limit (a BUFx5 from placement driving 52 pins, and two port buffers of
# scan outputs) and one scan hop 0.6 ps short of hold at FF. On a copy of
# that layout this step swapped 24 drivers to LVT and one register to RVT,
# and the final report then read no slew violation and hold +1.4 ps at FF
# (runs/record_release.rst).
#
# On release-2, routed with the partition views that carry a slew bound at
# their data inputs, the top ended with setup -22.5 ps at SS on a scan input
# of u_lane0 (a long net from the south edge through four RVT repeaters) and
# hold -3.4 ps at FF. On a copy of that layout (probe-9) this step swapped 11
# slew drivers, 7 repeaters of the two worst scan input nets to LVT and two
# cells of one hold path to RVT: setup +14.5 ps, hold -1.3 ps, the latter on
# a write pin of an SRAM behind a partition output and an RVT delay cell,
# which has no slower twin.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VT_SWAP_INPUT)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common final_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(VT_SWAP_SDC)

# Times in ps, the library's unit. The slew limit is the library's
# default_max_transition.
namespace eval vt_swap {
  variable slew_limit  320.0
  variable slew_margin 0.03
  variable hold_floor  1.0
  variable setup_floor 10.0
  variable max_swaps   100
}

# Sorted pin shapes of a master's terminal
proc vt_swap::shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# The twin of a master in flavour R or L, or "" where the kit has none with
# the same outline, terminals and pin shapes
proc vt_swap::twin {master flavour} {
  set name [$master getName]
  if {![regexp {^(.+_ASAP7_75t_)([RL])$} $name -> stem current]} {
    return ""
  }
  if {$current eq $flavour} {
    return ""
  }
  set other [[ord::get_db] findMaster ${stem}$flavour]
  if {$other eq "NULL"} {
    return ""
  }
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return ""
  }
  if {[llength [$master getMTerms]] != [llength [$other getMTerms]]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set twin_term [$other findMTerm [$mterm getName]]
    if {$twin_term eq "NULL" || [vt_swap::shapes $mterm] ne [vt_swap::shapes $twin_term]} {
      return ""
    }
  }
  return [$other getName]
}

# Worst slack through the output pins of an instance, in ps
proc vt_swap::slack_through {inst min_max} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay $min_max -through $pin] {
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc vt_swap::swap {inst master} {
  replace_cell $inst $master
}

# -----------------------------------------------------------------------------
# Extraction of the routed layout
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set vt_swap::spef $::env(VT_SWAP_LIST).spef
write_spef $vt_swap::spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_swap::spef
}

set vt_swap::block [ord::get_db_block]
set vt_swap::done 0
set vt_swap::list {}
utl::info FLW 990 "Before the swaps: [sta::max_slew_violation_count] slew violations;\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps."

# -----------------------------------------------------------------------------
# Slew: LVT drivers
# -----------------------------------------------------------------------------

# A design limit a few per cent below the library's 320 ps lists the pins
# near it as violators. The library's limit applies again afterwards.
set vt_swap::limit [expr {$vt_swap::slew_limit * (1.0 - $vt_swap::slew_margin)}]
set_max_transition $vt_swap::limit [current_design]
set vt_swap::near [sta::max_slew_violation_count]
with_output_to_variable vt_swap::text {
  report_check_types -max_slew -violators
}
set_max_transition $vt_swap::slew_limit [current_design]

set vt_swap::pins {}
foreach line [split $vt_swap::text "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    lappend vt_swap::pins $pin_name
  }
}
set vt_swap::pins [lsort -unique $vt_swap::pins]
# The report is read as text, so its count must match the tool's
if {[llength $vt_swap::pins] != $vt_swap::near} {
  utl::error FLW 989 "Read [llength $vt_swap::pins] pins near the slew limit from the report, against $vt_swap::near counted."
}
utl::info FLW 988 "$vt_swap::near pins within [expr {round($vt_swap::slew_margin * 100)}]% of the slew limit."

# The report prints an instance name as the timer reads it, while the
# database holds the brackets of a flat register name escaped
# (u_deskew.read_data\[200\]$_DFF_P_ on release-4), so a name that is not
# found as printed is looked up again with its instance part escaped.
proc vt_swap::find_iterm {pin_name} {
  set iterm [$vt_swap::block findITerm $pin_name]
  set slash [string last / $pin_name]
  if {$iterm ne "NULL" || $slash < 0} {
    return $iterm
  }
  set inst_name [string map {\\\[ \[ \\\] \]} [string range $pin_name 0 [expr {$slash - 1}]]]
  set inst_name [string map {\[ \\\[ \] \\\]} $inst_name]
  return [$vt_swap::block findITerm "$inst_name/[string range $pin_name [expr {$slash + 1}] end]"]
}

set vt_swap::drivers {}
foreach pin_name $vt_swap::pins {
  set iterm [vt_swap::find_iterm $pin_name]
  if {$iterm eq "NULL"} {
    # A port of the top: its driver is the buffer at the port
    set bterm [$vt_swap::block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      utl::error FLW 991 "Slew pin $pin_name is neither an instance pin nor a port."
    }
    set net [$bterm getNet]
  } else {
    set net [$iterm getNet]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend vt_swap::drivers [[$term getInst] getName]
    }
  }
}

foreach inst [lsort -unique $vt_swap::drivers] {
  set db_inst [$vt_swap::block findInst $inst]
  set old [[$db_inst getMaster] getName]
  set new [vt_swap::twin [$db_inst getMaster] L]
  if {$new eq "" || $vt_swap::done >= $vt_swap::max_swaps} {
    utl::info FLW 992 "Slew driver $inst ($old) has no LVT twin of the same footprint, or the swap budget is spent; left as it is."
    continue
  }
  vt_swap::swap $inst $new
  set hold [vt_swap::slack_through $inst min]
  if {$hold < $vt_swap::hold_floor} {
    vt_swap::swap $inst $old
    utl::info FLW 993 "Slew driver $inst: LVT would leave hold [format %.1f $hold] ps through it; undone."
  } else {
    incr vt_swap::done
    lappend vt_swap::list [list $inst $old $new]
    utl::info FLW 994 "Slew driver $inst: $old to $new (hold through it [format %.1f $hold] ps)."
  }
}

# -----------------------------------------------------------------------------
# Cells on the paths of the worst endpoints
# -----------------------------------------------------------------------------

# The instances whose outputs lie on a path, from its start to its end,
# without the ports, the partitions and the SRAMs (which have no twin)
proc vt_swap::path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# The worst endpoints below a slack, each with the cells of its worst path.
# The cells are listed before any swap, since a swap makes the paths stale.
proc vt_swap::worst_paths {min_max floor} {
  set found {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $floor] {
    lappend found [list [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [vt_swap::path_cells $path]]
  }
  return $found
}

# Worst slack at an endpoint pin, in ps
# An endpoint is a pin or, for a scan output, a port
proc vt_swap::endpoint_slack {pin_name min_max} {
  set endpoint [get_pins -quiet $pin_name]
  if {![llength $endpoint]} {
    set endpoint [get_ports $pin_name]
  }
  set paths [find_timing_paths -path_delay $min_max -to $endpoint -group_path_count 1]
  if {![llength $paths]} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# -----------------------------------------------------------------------------
# Setup: LVT cells on the worst paths
# -----------------------------------------------------------------------------

# Each endpoint under SETUP_FLOOR has the cells of its worst path swapped to
# LVT one by one from the start, each kept only if hold through it stays
# above HOLD_FLOOR, until the endpoint reaches the floor. Rounds repeat
# while swaps are made, since the next path of an endpoint then shows.
for {set round 0} {$round < 4} {incr round} {
  set made 0
  foreach end [vt_swap::worst_paths max $vt_swap::setup_floor] {
    lassign $end endpoint before cells
    if {[vt_swap::endpoint_slack $endpoint max] >= $vt_swap::setup_floor} {
      continue
    }
    foreach inst $cells {
      set db_inst [$vt_swap::block findInst $inst]
      set old [[$db_inst getMaster] getName]
      set new [vt_swap::twin [$db_inst getMaster] L]
      if {$new eq "" || $vt_swap::done >= $vt_swap::max_swaps} {
        continue
      }
      vt_swap::swap $inst $new
      set hold [vt_swap::slack_through $inst min]
      if {$hold < $vt_swap::hold_floor} {
        vt_swap::swap $inst $old
        utl::info FLW 1000 "Setup cell $inst: LVT would leave hold [format %.1f $hold] ps through it; undone."
        continue
      }
      incr vt_swap::done
      incr made
      lappend vt_swap::list [list $inst $old $new]
      set after [vt_swap::endpoint_slack $endpoint max]
      utl::info FLW 1001 "Setup cell $inst: $old to $new ($endpoint [format %.1f $before] to\
        [format %.1f $after] ps, hold through it [format %.1f $hold] ps)."
      if {$after >= $vt_swap::setup_floor} {
        break
      }
    }
  }
  if {!$made} {
    break
  }
}

# -----------------------------------------------------------------------------
# Hold: RVT cells on the worst paths
# -----------------------------------------------------------------------------

# Each hold path under HOLD_FLOOR has its launching register and then the
# cells after it swapped to RVT, each kept only if setup through it stays
# above SETUP_FLOOR and the endpoint's hold improves, until the endpoint
# reaches the floor. A partition that launches the path has no twin, so
# the cells after it serve.
for {set round 0} {$round < 4} {incr round} {
  set made 0
  foreach end [vt_swap::worst_paths min $vt_swap::hold_floor] {
    lassign $end endpoint before cells
    foreach inst $cells {
      set now [vt_swap::endpoint_slack $endpoint min]
      if {$now >= $vt_swap::hold_floor} {
        break
      }
      set db_inst [$vt_swap::block findInst $inst]
      set old [[$db_inst getMaster] getName]
      set new [vt_swap::twin [$db_inst getMaster] R]
      if {$new eq "" || $vt_swap::done >= $vt_swap::max_swaps} {
        continue
      }
      vt_swap::swap $inst $new
      set setup [vt_swap::slack_through $inst max]
      set hold [vt_swap::endpoint_slack $endpoint min]
      if {$setup < $vt_swap::setup_floor || $hold <= $now} {
        vt_swap::swap $inst $old
        utl::info FLW 996 "Hold cell $inst: RVT would leave setup [format %.1f $setup] ps, hold [format %.1f $hold] ps; undone."
        continue
      }
      incr vt_swap::done
      incr made
      lappend vt_swap::list [list $inst $old $new]
      utl::info FLW 997 "Hold cell $inst: $old to $new ($endpoint [format %.1f $now] to [format %.1f $hold] ps,\
        setup [format %.1f $setup] ps through it)."
    }
  }
  if {!$made} {
    break
  }
}

# What is left, for the log
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1

# With the design's limit set, pins that carry no library limit (those of
# the SRAMs and the partitions) are counted as well
utl::info FLW 998 "After $vt_swap::done swaps: [sta::max_slew_violation_count] pins over the\
  design's 320 ps slew limit; setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps."
file delete $vt_swap::spef

set out [open $::env(VT_SWAP_LIST) w]
puts $out "# Generated by flow/fdi_top/vt_swap.tcl from [file tail $::env(VT_SWAP_INPUT)]:"
puts $out "# instance, master in the routed layout, master to swap in"
foreach swap $vt_swap::list {
  puts $out [linsert $swap 0 vt_swap_apply]
}
close $out
