# =============================================================================
# final_swap_apply.tcl
# Threshold-voltage swaps of vt_swap.tcl, applied ahead of the final database
# =============================================================================

source [file join [file dirname [info script]] .. common final_report.tcl]

# Each swap changes the master of one instance for its twin of the same
# outline and pin shapes, and leaves the routing as it is. A swap whose
# instance or master does not match the layout stops the stage.
proc vt_swap_apply {inst old new} {
  set db_inst [[ord::get_db_block] findInst $inst]
  if {$db_inst eq "NULL"} {
    utl::error FLW 986 "The swap list names $inst, which the layout does not hold."
  }
  set current [[$db_inst getMaster] getName]
  if {$current ne $old} {
    utl::error FLW 987 "The swap list takes $inst as $old, but the layout holds $current."
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    utl::error FLW 983 "The swap list names master $new, which is not loaded."
  }
  if {![$db_inst swapMaster $master]} {
    utl::error FLW 982 "$inst could not take master $new."
  }
  incr ::vt_swap_applied
}

set list_file $::env(RESULTS_DIR)/6_vt_swap.tcl
if {![file exists $list_file]} {
  utl::error FLW 985 "No swap list at $list_file: vt_swap.tcl runs first."
}
set ::vt_swap_applied 0
source $list_file
utl::info FLW 984 "$::vt_swap_applied threshold-voltage swaps from [file tail $list_file]."
