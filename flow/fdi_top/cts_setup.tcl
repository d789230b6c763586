# =============================================================================
# cts_setup.tcl
# Clock wire estimate, clock cell Vt and SRAM clock pins ahead of the tree
# =============================================================================

# The platform's clock wire is 51 ohm/um. Clock nets route on M4 to M7 with
# double width, so M5's own values are nearer.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# LVT clock cells
# -----------------------------------------------------------------------------

# The clock gates and the clock muxes come from the RTL as RVT. They are
# swapped to LVT so that each tree has one Vt.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> size]
      || ([regexp {^(AO22x2)_ASAP7_75t_R$} $master -> size]
          && [string match u_clock_mux_*.u_mux [$inst getName]])} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
  }
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the partitions' macro tree and
# clock them about 240 ps before the registers that they talk to. Their clock
# pins are taken off the net here and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 950 "[$inst getName]/$pin has no clock net."
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree."
