# =============================================================================
# port_buffers.tcl
# Port buffers back at their pins
# =============================================================================

# A port's buffer is there to keep the wire between the pin and the first
# cell short: the input's net is driven by the SDC's BUFx4, the output's
# load is the SDC's. The placer and the legaliser are free to move the
# buffer towards its loads, and the port's wire then grows with it. The
# recording run of release-2 read input2161/A at 0.350 ns and input2160/A at
# 0.330 ns at SS against the 0.32 ns limit, the buffers of scan_in[58] and
# scan_in[57], which the placed top held 177 um from their pins; the flow's
# repairs had left those wires alone. Each port buffer more than reach um
# from its pin goes back to the pin, and the legaliser puts it on the
# nearest free site.
proc port_buffers_to_pins {reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set limit [expr {$reach * $dbu}]
  set moved 0
  set worst 0.0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst  [$iterm getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      continue
    }
    set bpins [$port getBPins]
    if {![llength $bpins]} {
      utl::error FLW 1010 "Port [$port getName] has no pin shape."
    }
    set box [[lindex $bpins 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$iterm getAvgXY] found ix iy
    if {!$found} {
      utl::error FLW 1011 "No shape for [$inst getName]/[[$iterm getMTerm] getName]."
    }
    set distance [expr {abs($ix - $px) + abs($iy - $py)}]
    set worst [expr {max($worst, $distance / double($dbu))}]
    if {$distance <= $limit} {
      continue
    }
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $px))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $py))}]
    utl::info FLW 1012 [format "Port buffer %s of %s: %.1f um from its pin, moved back to it." \
      [$inst getName] [$port getName] [expr {$distance / double($dbu)}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 1013 [format "%d port buffers moved back to their pins; the farthest was %.1f um away." \
    $moved $worst]
  return $moved
}
