# =============================================================================
# eco_procs.tcl
# Procedures of an ECO round on the routed top: touched nets, placement of
# the changes, unrouting and detailed routing
# =============================================================================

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

# New, resized and moved cells are placed with every other cell held
proc eco_place {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before inst $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before inst $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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

# -----------------------------------------------------------------------------
# Pin access
# -----------------------------------------------------------------------------

# Nets of the cells beside every new, resized or moved cell. A cell placed
# against an old one can take the access point of its pin, and the router
# then stops with DRT-1231 on a net that was not touched, so these nets lose
# their wires as well.
proc eco_neighbour_nets {before {reach 0.5}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set bin   [expr {5 * $dbu}]

  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend bins $x,[expr {[$box yMin] / $bin}] $inst
    }
  }

  set nets [dict create]
  dict for {name place} [dict get [eco_snapshot] inst] {
    if {[dict exists $before inst $name] && [dict get $before inst $name] eq $place} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set x_low  [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low  [expr {[$box yMin] - $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    for {set x [expr {$x_low / $bin - 1}]} {$x <= $x_high / $bin} {incr x} {
      for {set y [expr {$y_low / $bin - 1}]} {$y <= $y_high / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} {
          continue
        }
        foreach other [dict get $bins $x,$y] {
          set near [$other getBBox]
          if {[$near xMax] < $x_low || [$near xMin] > $x_high || [$near yMax] < $y_low || [$near yMin] > $y_high} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# Detailed routing that answers DRT-1231 by taking the wires off every net
# of the cell whose pin has no access point, then routing again
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    # The error itself carries only its code, so the pin is read from the
    # router's own message
    if {![regexp {Pin (\S+) does not have access point} $output -> name]} {
      error $message
    }
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $cell]]
    }
    if {$inst eq "NULL"} {
      error $message
    }
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
    utl::warn FLW 974 "Detailed route attempt $attempt stopped at $name. Its cell's nets lose their wires."
    global_route -start_incremental
    eco_unroute $names
    global_route -end_incremental
  }
  utl::error FLW 975 "Detailed route did not finish in four attempts."
}
