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
write_timing_model -library_name fdi_top_$corner -cell_name fdi_top [file join $views fdi_top_$corner.lib]

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers [file join $views fdi_top.lef]
}
