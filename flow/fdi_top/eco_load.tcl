# =============================================================================
# eco_load.tcl
# Routed top with extracted parasitics for an ECO round
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] final_report.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Every corner reads the one extracted SPEF for itself
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

if {[file exists $::env(PLATFORM_DIR)/fastroute.tcl]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

# Master and place of every instance, and the pins of every net. After the
# edits, a net whose pins changed, or that reaches an instance that was
# resized or moved, loses its wires and is routed again.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

proc eco_touched_nets {before} {
  set block [ord::get_db_block]
  set after [eco_snapshot]
  set touched [dict create]
  dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} [dict get $after inst] {
    if {[dict exists $before inst $name] && [dict get $before inst $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

# New and resized cells are placed with every other cell held
proc eco_place {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before inst $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 970 "[llength $names] touched nets, $count of them unrouted."
}
