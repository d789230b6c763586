# =============================================================================
# resize_setup.tcl
# Placement repair setup: scan controls and rx_data ports
# =============================================================================

# The SDC holds the scan controls at 0, and repair_design leaves a constant
# net alone. They are freed here so that scan_en's 10,000 loads get a buffer
# tree, and the scan_clk and scan_mode nets to the six clock muxes are
# buffered too (1.8 ns of slew unbuffered).
unset_case_analysis [get_ports {scan_en scan_mode scan_clk}]

# The scan enable is held in both modes and shifts at 5 ns, so its tree needs
# slew, not speed. Left to choose, the placement repair built it from 252
# BUFx24 and 31 BUFx16f (120 um2). Barred for this repair only, the repair of
# the three nets takes BUFx8 and smaller (77 um2 less in all) and the worst SE
# pin slew is 118 ps at SS, under the 272 ps that the 15% margin leaves of
# 0.32 ns. The bar lasts for this stage's session; port buffers placed before
# it keep their sizes.
set_dont_use [get_lib_cells {BUFx24_* BUFx16f_* BUFx12f_* BUFx12_* BUFx10_*}]

# -----------------------------------------------------------------------------
# rx_data port buffers
# -----------------------------------------------------------------------------

# Each rx_data pin is a few um from its partition pin, and hold repair puts
# about three delay cells on every such net, because the rx clock reaches
# the partitions' registers about 140 ps after the port at FF. The port
# buffer adds nothing there, so it is removed and the first delay cell takes
# its place (0.25 points of utilization at the tree stage, top-tree-4).
set rx_port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match rx_data* [$port getName]]} {
    continue
  }
  set loads [lmap iterm [[$port getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} {
    utl::error FLW 1021 "[$port getName] has [llength $loads] loads, not one port buffer."
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 1022 "[$port getName] does not drive a port buffer."
  }
  lappend rx_port_buffers [$buffer getName]
}
if {[llength $rx_port_buffers] != 1024} {
  utl::error FLW 1023 "Expected 1024 rx_data port buffers, found [llength $rx_port_buffers]."
}

# Given the list as one argument, remove_buffers took every buffer of the
# design (4,136), so the names go in one by one and the result is read back.
remove_buffers {*}$rx_port_buffers
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match rx_data* [$port getName]]} {
    continue
  }
  set masters [lmap iterm [[$port getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {$masters ne "fdi_lane"} {
    utl::error FLW 1024 "[$port getName] drives $masters after its port buffer was removed."
  }
}
utl::info FLW 1025 "[llength $rx_port_buffers] rx_data port buffers removed."
