# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# =============================================================================

namespace eval scan_stitch {
  variable block
  variable options
}

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# Follows a clock net up through buffers, inverters and clock gates to a port
# or to the first other driver, whose name keys the domain. Returns the root
# and whether a clock gate lies on the way.
proc scan_stitch::clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $gated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $gated]
    }
  }
  return [list "" $gated]
}

# -----------------------------------------------------------------------------
# Synchronizer pairs
# -----------------------------------------------------------------------------

# The flop that a first stage drives, directly or through one buffer or
# inverter
proc scan_stitch::second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]] && [$iterm isInputSignal]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $flop} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------

proc scan_stitch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon order over horizontal bands of the given height (DBU)
proc scan_stitch::serpentine {flops band} {
  set keyed {}
  set low [expr {2 ** 62}]
  foreach flop $flops {
    lassign [centre $flop] x y
    set low [expr {min($low, $y)}]
    lappend keyed [list $flop $x $y]
  }
  set rows [dict create]
  foreach entry $keyed {
    dict lappend rows [expr {([lindex $entry 2] - $low) / $band}] $entry
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 1 $direction [dict get $rows $row]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Clock-leaf order for stitching after the tree. Flops on one leaf net follow
# each other, nearest first, and the leaves are visited in boustrophedon
# order of their centres over bands of the given height (DBU). Neighbours on
# one leaf see almost no skew, so their scan paths need no hold buffers.
proc scan_stitch::leaf_order {flops band} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }

  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [centre $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
  }
  set low [tcl::mathfunc::min {*}[lmap entry $centres {lindex $entry 2}]]
  set rows [dict create]
  foreach entry $centres {
    dict lappend rows [expr {([lindex $entry 2] - $low) / $band}] $entry
  }

  set order {}
  set here ""
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 1 $direction [dict get $rows $row]] {
      set left {}
      foreach flop [dict get $leaves [lindex $entry 0]] {
        lappend left [list $flop {*}[centre $flop]]
      }
      if {$here eq ""} {
        set here [lrange [lindex [lsort -integer -index 1 $left] 0] 1 2]
      }
      while {[llength $left]} {
        lassign $here x y
        set best 0
        set nearest [expr {2 ** 62}]
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [lindex $left $index] flop flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$distance < $nearest} {
            set nearest $distance
            set best $index
          }
        }
        lassign [lindex $left $best] flop flop_x flop_y
        lappend order $flop
        set here [list $flop_x $flop_y]
        set left [lreplace $left $best $best]
      }
    }
  }
  return $order
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Puts a buffer between a port and its net, at the pin, so that the port
# keeps its buffer once the chains replace a constant or an unread input.
proc scan_stitch::buffer_port {port} {
  variable block
  variable options
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set master [[ord::get_db] findMaster [dict get $options buffer]]
  set name   [string map {[ _ ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $master scan_port_$name]

  if {[$port getIoType] eq "INPUT"} {
    set inner [odb::dbNet_create $block scan_port_${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    set outer [$block findNet [$port getName]]
    if {$outer eq "NULL"} {
      set outer [odb::dbNet_create $block [$port getName]]
    } else {
      set outer [odb::dbNet_create $block scan_port_${name}_net]
    }
    $port disconnect
    $port connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }

  set core [$block getCoreArea]
  set pin  [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_stitch::buffered {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  return [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

# Removes a constant that drove a scan output, with its buffers
proc scan_stitch::remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    set next "NULL"
    if {[regexp {^(BUF|INV)} $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![regexp {^TIE} $master]} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A net's own list of pins, as a set of pin names
proc scan_stitch::pins_of {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

# The buffers and delay cells on a scan net, followed back to its source
proc scan_stitch::source_of {net} {
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Each link of a stitched chain, read back from the database: every SI is on
# a net that lists it, the head's net leads back to the scan input port, each
# other SI to the QN of the flop before it, and the scan output port to the
# QN of the last.
proc scan_stitch::check_chain {chain in_port out_port links} {
  set before ""
  foreach flop $links {
    set si  [$flop findITerm SI]
    set net [$si getNet]
    set pin "[$flop getName]/SI"
    if {$net eq "NULL" || [lsearch -exact [pins_of $net] $pin] < 0} {
      utl::error FLW 1017 "Chain $chain: $pin is not on a net that lists it."
    }
    set source [source_of $net]
    if {$before eq ""} {
      if {$source ne [$in_port getName]} {
        utl::error FLW 1018 "Chain $chain: $pin does not lead back to [$in_port getName]."
      }
    } elseif {$source ne $before} {
      utl::error FLW 1019 "Chain $chain: $pin does not follow [$before getName]."
    }
    set before $flop
  }
  # The output port's own net names the port, so the walk starts at the
  # input of the buffer that drives it
  set net [$out_port getNet]
  set source ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set source [expr {[regexp {^(BUF|HB)} [[$driver getMaster] getName]] ?
                          [source_of [[$driver findITerm A] getNet]] : $driver}]
      }
    }
  }
  if {$source ne $before} {
    utl::error FLW 1020 "Chain $chain: [$out_port getName] does not follow [$before getName]."
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# domains: clock root name, then the list of its chain numbers
# options: scan_in, scan_out (port bus names), flops (master pattern),
# first_stage (instance pattern), max_length, band (um), order (serpentine,
# or leaf_order once the clock tree stands), buffer (master), buffer_ports
# (further input ports that need a buffer)
proc scan_stitch::stitch {domains args} {
  variable block
  variable options
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set options [dict merge {
    scan_in      scan_in
    scan_out     scan_out
    flops        SDFH*
    first_stage  *stage1*
    max_length   600
    band         2.16
    order        serpentine
    buffer       BUFx2_ASAP7_75t_R
    buffer_ports {}
  } $args]

  # Scan flops by clock root
  set members [dict create]
  set gated   [dict create]
  foreach inst [$block getInsts] {
    if {![string match [dict get $options flops] [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_root [[$inst findITerm CLK] getNet]] root behind_gate
    dict set gated $inst $behind_gate
    if {![dict exists $domains $root]} {
      utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$root', which has no chains."
    }
    dict lappend members $root $inst
  }

  set total 0
  dict for {root chains} $domains {
    set flops [expr {[dict exists $members $root] ? [dict get $members $root] : {}}]
    set count [llength $flops]
    set width [llength $chains]
    if {$count > $width * [dict get $options max_length]} {
      utl::error FLW 942 "$count flops on $root do not fit $width chains of [dict get $options max_length]."
    }

    # Each first stage is followed by its second, so that it feeds no other flop
    set order  [[dict get $options order] $flops [expr {round([dict get $options band] * $dbu)}]]
    set follow [dict create]
    foreach flop $order {
      if {[string match [dict get $options first_stage] [$flop getName]]} {
        set partner [second_stage $flop]
        if {$partner ne "" && [lsearch -exact $flops $partner] >= 0} {
          dict set follow $flop $partner
        }
      }
    }
    set paired [dict values $follow]
    set units {}
    foreach flop $order {
      if {[lsearch -exact $paired $flop] >= 0} {
        continue
      }
      if {[dict exists $follow $flop]} {
        lappend units [list $flop [dict get $follow $flop]]
      } else {
        lappend units [list $flop]
      }
    }

    # Equal cuts of the units, which keep each pair together
    set taken 0
    for {set index 0} {$index < $width} {incr index} {
      set chain [lindex $chains $index]
      set target [expr {($count * ($index + 1)) / $width}]
      set group {}
      while {[llength $units] && ($taken < $target || $index == $width - 1)} {
        set units [lassign $units unit]
        lappend group $unit
        incr taken [llength $unit]
      }
      if {[llength $group] == 0} {
        utl::error FLW 943 "Chain $chain on $root is empty."
      }

      set in_port  [$block findBTerm "[dict get $options scan_in]\[$chain\]"]
      set out_port [$block findBTerm "[dict get $options scan_out]\[$chain\]"]
      if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 945 "Chain $chain has no scan ports."
      }

      # The end nearer the scan input starts the chain
      lassign [centre [lindex $group 0 0]] x_first y_first
      lassign [centre [lindex $group end end]] x_last y_last
      set pin [[lindex [$in_port getBPins] 0] getBBox]
      set to_first [expr {abs($x_first - [$pin xMin]) + abs($y_first - [$pin yMin])}]
      set to_last  [expr {abs($x_last - [$pin xMin]) + abs($y_last - [$pin yMin])}]
      if {$to_last < $to_first} {
        set group [lreverse $group]
      }

      # The chain ends on the unit nearest its scan output, whose path to the
      # port is timed against the port budget in func. OpenSTA passes no edge
      # through a clock gate held open by scan_en, so a chain that ends
      # behind one leaves scan_out untimed in shift mode, and units behind a
      # gate are not taken.
      set pin  [[lindex [$out_port getBPins] 0] getBBox]
      set last -1
      set best [expr {2 ** 62}]
      for {set position 0} {$position < [llength $group]} {incr position} {
        if {[dict get $gated [lindex $group $position end]]} {
          continue
        }
        lassign [centre [lindex $group $position end]] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$distance < $best} {
          set best $distance
          set last $position
        }
      }
      if {$last >= 0} {
        set group [concat [lreplace $group $last $last] [list [lindex $group $last]]]
      } else {
        utl::warn FLW 948 "Chain $chain on $root ends behind a clock gate."
      }
      set links [concat {*}$group]
      if {[llength $links] > [dict get $options max_length]} {
        utl::error FLW 944 "Chain $chain on $root holds [llength $links] flops."
      }

      # Scan input
      if {![buffered $in_port]} {
        buffer_port $in_port
      }
      set previous [$in_port getNet]
      set previous [[[[lindex [$previous getITerms] 0] getInst] findITerm Y] getNet]

      # Flops. The scan input moves to its new net before the old net's dead
      # drivers are removed: removed first, a chain whose head keeps its flop
      # lost the port buffer and the net that the head was about to take, and
      # the head's SI was left on a destroyed net (scan_in[8], release-6).
      foreach flop $links {
        set si  [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
          if {$old ne "NULL"} {
            $si disconnect
          }
          $si connect $previous
          if {$old ne "NULL"} {
            remove_dead_driver $old
          }
        }
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} {
          set net [odb::dbNet_create $block "scan_[$flop getId]_qn"]
          $qn connect $net
        }
        set previous [$qn getNet]
      }

      # Scan output
      set old [$out_port getNet]
      if {$old ne "NULL"} {
        $out_port disconnect
        remove_dead_driver $old
      }
      $out_port connect $previous
      buffer_port $out_port
      check_chain $chain $in_port $out_port $links

      utl::info FLW 946 "Chain $chain on $root: [llength $links] flops."
      incr total [llength $links]
    }
  }

  foreach name [dict get $options buffer_ports] {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && ![buffered $port]} {
      buffer_port $port
    }
  }
  utl::info FLW 947 "$total scan flops stitched."
}
