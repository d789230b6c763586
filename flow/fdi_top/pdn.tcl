# =============================================================================
# pdn.tcl
# Power grid of the top level, M1 to M9
# =============================================================================

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails, and M5 and M6 straps over the logic. M5 also crosses the SRAMs to
# reach their M4 pins, and M6 crosses the partitions to reach their M5 pins.
# VDD and VSS are spread half a pitch apart.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 2.04  -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.5

# M7 joins M6 to M8. A pair every 21.6 um left the SRAMs' current up to
# 11 um of M6 from the nearest M7 strap, and the SRAM pins 4.8% below the
# supply in the first drop analysis. A pair every 10.8 um halves that run
# and still leaves 90% of the M7 tracks to the north-south corridor over the
# SRAM columns and the partitions.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 straps. Each rail's bumps are 50 um apart, so one bump feeds
# 50 x 50 um. With straps of width w every p um on each rail, the mesh is a
# sheet of R = 0.4 ohm/sq * p / w in both directions. A disc of the bump
# cell's area (r = 28.2 um) fed from its 16 um pad (r0 = 9 um) drops
# J R / 2 * (r^2 ln(r / r0) - (r^2 - r0^2) / 2) = J R * 275 um2. Over the
# SRAM columns the load is about 4.6 W/mm2, or J = 6.6 uA/um2. Straps of
# 1.4 um every 5 um per rail give R = 1.43 ohm/sq and 2.6 mV there, 0.37% of
# the supply. 1.4 um keeps to the 2.0 um maximum width, and the 1.1 um gap
# between the rails to the 1.0 um spacing of wide metal. Each 16 um pad
# covers three straps of its own rail.
add_pdn_stripe -grid core -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.8 \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.8 \
  -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 and V8 arrays break the deck's cut spacing. These pitches
# keep 46 nm between V6 cuts and 188 nm between V8 cuts. The wider V8 pitch
# still gives each M8 and M9 crossing 36 cuts, and keeps the via count of
# the denser mesh near the old one.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.228 0.228}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Each partition's M5 supply straps are its pins. The core grid's M6 straps
# cross them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells fdi_lane -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The SRAM's M4 supply pins run east-west across it. The core grid's M5
# straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
