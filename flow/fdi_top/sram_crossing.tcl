# =============================================================================
# sram_crossing.tcl
# Drivers of the write nets that cross their own SRAM
# =============================================================================

# The SRAMs have all their pins on one edge, and the two columns face opposite
# ways, so a write net whose driver stands on the far side of its macro runs
# round or over it. Global route estimates 4.7 fF of wire on such a net on
# average (30 nets of top-route-6), while the extraction of top5-full gave the
# net of the worst slew pin 17.1 fF. Where its driver is a delay cell from
# hold repair, the weakest drive in the library, the slew reached 0.525 ns
# against the 0.32 ns limit (top5-full: 32 of the 36 cells over the limit
# drove such a net). Each of these nets gets a BUFx2 beside its delay cell,
# which then drives only the short net to the buffer.
# The caller places the buffers and routes their nets.
proc sram_crossing_buffers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set crossings [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {![string match HB*xp67_* [[$cell getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        utl::error FLW 976 "No shape for [$inst getName]/[[$iterm getMTerm] getName]."
      }
      set cell_x  [lindex [$cell getLocation] 0]
      set east    [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
      if {($east && $cell_x < [$box xMin]) || (!$east && $cell_x > [$box xMax])} {
        dict lappend crossings [$cell getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }

  set count 0
  dict for {name pins} $crossings {
    lassign [[$block findInst $name] getLocation] x y
    set loads {}
    foreach pin $pins {
      lappend loads [get_pins $pin]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_drive_$count -net_name sram_drive_$count
    incr count
  }
  utl::info FLW 977 "$count delay cells on write nets that cross their SRAM now drive a BUFx2 beside them."
  return $count
}

# A partition output whose loads stand far across the top is driven by the
# partition's own output buffer over the whole wire. On top-route-6,
# lane_locked[0] from u_lane0 reached 0.395 ns at four loads up to 130 um
# away, and a scan output 0.345 ns at its port buffer, where global route had
# estimated them within the limit. Each partition output with a load more
# than 100 um away gets a BUFx4 at the partition pin, which drives the wire.
proc partition_output_buffers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {100 * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fdi_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x0 y0
      if {!$found} {
        utl::error FLW 979 "No shape for [$inst getName]/[[$iterm getMTerm] getName]."
      }
      set loads {}
      set far 0
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        lassign [$other getAvgXY] found x y
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
        lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
      if {$far <= $reach || ![llength $loads]} {
        continue
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
        -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
        -buffer_name lane_drive_$count -net_name lane_drive_$count
      incr count
    }
  }
  utl::info FLW 984 "$count partition outputs with loads over 100 um away now drive a BUFx4 at the pin."
  return $count
}

# The other way round: a cell of the top that drives partition inputs far
# away. On top-route-7 a BUFx2 from placement drove cfg_marker_period[8] to
# three partitions, the farthest pin 170 um away, and reached 0.366 ns,
# estimated within the limit at global route. Each such net, clock pins aside, gets a BUFx4 beside
# its driver.
proc partition_input_buffers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {100 * $dbu}]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fdi_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {core_clk rx_clk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "fdi_lane"} {
        continue
      }
      lassign [$driver getAvgXY] found x0 y0
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) > $reach} {
        dict set nets [$net getName] $driver
      }
    }
  }
  set count 0
  dict for {name driver} $nets {
    set net [$block findNet $name]
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $driver} {
        lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
      -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
      -buffer_name lane_feed_$count -net_name lane_feed_$count
    incr count
  }
  utl::info FLW 985 "$count nets to partition inputs over 100 um away now start with a BUFx4."
  return $count
}
