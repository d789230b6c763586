# =============================================================================
# abstract.tcl
# Timing view of one corner and the LEF abstract of the top
# =============================================================================

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

# One corner a session, for the same reason as the partition's views
source $::env(PLATFORM_TCL)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}

# The SRAM has a typical view only
read_liberty $::env(SRAM_LIB)
read_liberty $::env(LANE_ABSTRACT)/fdi_lane_$corner.lib

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without set_driving_cell
set source [open [file join [file dirname [info script]] .. sdc fdi_top_func.sdc]]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
set sdc [file join $views fdi_top_view.sdc]
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
source $sdc
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# As for the partition: hold values at an ideal edge, setup values at the
# bound, which each data input carries as its max_transition
set clock_ports {core_clk hclk scan_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set data_inputs [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]
set data_inputs [lsearch -all -inline -not -regexp $data_inputs "^([join $clock_ports |])\$"]
set data_bound  [dict get {slow 100.0 typical 75.0 fast 60.0} $corner]
set hold_model  [file join $views fdi_top_${corner}_hold_model.lib]
set setup_model [file join $views fdi_top_${corner}_setup_model.lib]

set_input_transition 0 [get_ports $data_inputs]
write_timing_model -library_name fdi_top_$corner -cell_name fdi_top $hold_model
set_input_transition $data_bound [get_ports $data_inputs]
write_timing_model -library_name fdi_top_$corner -cell_name fdi_top $setup_model
exec python3 [file join [file dirname [info script]] .. fdi_lane view_merge.py] $hold_model $setup_model \
  $data_bound [join $clock_ports ,] [file join $views fdi_top_$corner.lib] >@ stdout
file delete $hold_model $setup_model

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers [file join $views fdi_top.lef]
}
