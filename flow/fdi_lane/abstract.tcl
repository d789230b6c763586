# =============================================================================
# abstract.tcl
# Timing view of one corner and the LEF abstract
# =============================================================================

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

# One corner a session. With several loaded, the fast view takes the slow
# corner's clock to output and would hide hold misses at the top.
source $::env(PLATFORM_TCL)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without set_driving_cell, which write_timing_model would count
# into every arc, clock port included, and without set_load, which stays in
# the reduced output nets and put 5 fF on top of the top's own load into
# every output arc (7.4 ps at FF)
set source [open [file join [file dirname [info script]] .. sdc fdi_lane_func.sdc]]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
regsub -all -line {^\s*set_load\s.*$} $text "" text
set sdc [file join $views fdi_lane_view.sdc]
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
source $sdc

# The views keep the scan arcs, which the top times in shift mode
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The arcs have no axis for the clock's slew, so core_clk gets the slew
# that the top's tree delivers at the partition pins (sign-off of
# top-route-4) in place of an ideal edge, which made the arcs 3.8 ps early
set clock_slew [dict get {slow 40.8 typical 27.7 fast 21.4} $corner]
set_input_transition $clock_slew [get_ports core_clk]

# rx_clk likewise, at the worst of the four partitions' pins in top6-full
# (37 to 40 ps at SS). With an ideal edge, the hold arc of scan_in[3] to the
# rx chain's first flop read 33.2 ps at SS against 45.2 ps with the slew,
# and flat timing of top-route-6 missed that path by 7.5 ps in shift where
# sign-off on the view read +10.6 ps.
set rx_clock_slew [dict get {slow 40.0 typical 27.3 fast 21.1} $corner]
set_input_transition $rx_clock_slew [get_ports rx_clk]

# The data inputs' setup and hold values are scalars taken at the session's
# input transition, and the delay cells at the inputs react strongly to it
# (HB4xp67 at SS: 100 ps behind an ideal edge, 203 ps behind 316 ps). Flat
# timing of release-1 read -11.5 ps of setup on scan_in[42] of u_lane0, whose
# pin the top drove at 316 ps, where the view written at an ideal edge read
# over +100 ps. The model is written twice: hold values with an ideal edge
# (the earliest data), setup values at the bound (the latest), and
# view_merge.py joins them and gives each data input the bound as its
# max_transition, which the top's repair and the sign-off's slew check hold.
# The bounds scale by corner as the top's clock slews do.
set data_inputs [get_ports -filter "direction == input"]
set data_inputs [lsearch -all -inline -not -regexp [lmap port $data_inputs {get_full_name $port}] {^(core_clk|rx_clk)$}]
set data_bound  [dict get {slow 100.0 typical 75.0 fast 60.0} $corner]
set hold_model  [file join $views fdi_lane_${corner}_hold_model.lib]
set setup_model [file join $views fdi_lane_${corner}_setup_model.lib]

set_input_transition 0 [get_ports $data_inputs]
write_timing_model -library_name fdi_lane_$corner -cell_name fdi_lane $hold_model
set_input_transition $data_bound [get_ports $data_inputs]
write_timing_model -library_name fdi_lane_$corner -cell_name fdi_lane $setup_model
exec python3 [file join [file dirname [info script]] view_merge.py] $hold_model $setup_model \
  $data_bound core_clk,rx_clk [file join $views fdi_lane_$corner.lib] >@ stdout
file delete $hold_model $setup_model

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers [file join $views fdi_lane.lef]
}
