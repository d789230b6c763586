# =============================================================================
# gray_bus.tcl
# Gray pointer spread and crossing delay at one corner
# =============================================================================

set limits [dict create spread 150.0 delay 700.0]
foreach item $::env(FLAT_LIMITS) {
  lassign [split $item =] key value
  if {![dict exists $limits $key]} {
    stop "unknown limit $key"
  }
  dict set limits $key $value
}

set rtl_dir [file join $script_dir .. rtl]

proc read_rtl {name} {
  upvar rtl_dir rtl_dir
  set path [file join $rtl_dir $name]
  if {[catch {open $path} handle]} {
    stop "cannot read $path"
  }
  set text [read $handle]
  close $handle
  return $text
}

# -----------------------------------------------------------------------------
# Crossings named in the RTL
# -----------------------------------------------------------------------------

# The EB write pointer enters the partition's only multi-bit fdi_sync
set ingress [read_rtl fdi_lane_ingress.sv]
if {![regexp {fdi_sync\s*#\(\s*\.WIDTH\s*\((\d+)\)\s*\)\s*(\w+)\s*\([^;]*?\.d\s*\((\w+)\)} \
        $ingress -> width pointer_sync pointer]} {
  stop "no multi-bit fdi_sync in fdi_lane_ingress.sv"
}
if {![regexp {fdi_lane_ingress\s+(\w+)\s*\(} [read_rtl fdi_lane.sv] -> ingress_instance]} {
  stop "no fdi_lane_ingress instance in fdi_lane.sv"
}
if {![regexp {(\w+)\s*<=\s*d\s*;} [read_rtl fdi_sync.sv] -> first_stage]} {
  stop "no first stage found in fdi_sync.sv"
}

# The hclk request toggle and the core_clk acknowledge toggle are single bits
set toggles {}
if {$::env(FLAT_TOP) eq "fdi_top"} {
  set ahb [read_rtl fdi_ahb_regs.sv]
  if {![regexp {fdi_ahb_regs\s+(\w+)\s*\(} [read_rtl fdi_top.sv] -> ahb_instance]} {
    stop "no fdi_ahb_regs instance in fdi_top.sv"
  }
  foreach source {request_toggle reg_ack} {
    if {![regexp "fdi_sync\\s+(\\w+)\\s*\\(\[^;\]*?\\.d\\s*\\($source\\)" $ahb -> sync]} {
      stop "no fdi_sync takes $source in fdi_ahb_regs.sv"
    }
    lappend toggles $ahb_instance.$source $ahb_instance.$sync.$first_stage
  }
}

# -----------------------------------------------------------------------------
# Registers in the netlist
# -----------------------------------------------------------------------------

# Synthesis names a flop after its register and appends its cell type
proc find_flop {prefix name} {
  set pattern "^[string map {. \\. \[ \\\[ \] \\\]} $prefix$name]\\\$\[A-Za-z0-9_\]+_\$"
  set found {}
  regsub {\[.*} [lindex [split $name .] end] "" leaf
  foreach cell [get_cells -hierarchical -quiet "*$leaf*"] {
    set full [get_full_name $cell]
    if {[regexp $pattern $full] && [llength [get_pins -quiet $full/CLK]]} {
      lappend found $full
    }
  }
  if {[llength $found] != 1} {
    stop "expected one flop for $prefix$name, found [llength $found]"
  }
  return [lindex $found 0]
}

# One bus in each partition, or the one of the partition alone
set buses {}
set prefixes [expr {[llength $::env(FLAT_PARTITIONS)] ? [lmap partition $::env(FLAT_PARTITIONS) {string cat $partition /}] : {""}}]
foreach prefix $prefixes {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [find_flop $prefix "$ingress_instance.$pointer\[$bit\]"] \
                 [find_flop $prefix "$ingress_instance.$pointer_sync.$first_stage\[$bit\]"]
  }
  lappend buses "$prefix$ingress_instance.$pointer" $bits
}
foreach {source destination} $toggles {
  lappend buses $source [list [find_flop "" $source] [find_flop "" $destination]]
}

# -----------------------------------------------------------------------------
# Spread and delay
# -----------------------------------------------------------------------------

# Spread is the latest arrival of any bit less the earliest of any bit, clock
# latency included. Delay is the data path alone, as the 700 ps bound counts it.
set failures {}
foreach {bus bits} $buses {
  set latest  -1e30
  set earliest 1e30
  set longest  0.0
  foreach {launch capture} $bits {
    set path [find_timing_paths -from [get_pins $launch/CLK] -to [get_pins $capture/D] -path_delay max]
    if {[llength $path] != 1} {
      stop "no timed path from $launch to $capture"
    }
    # A first synchronizer stage has one source, so the latest arrival at its
    # D pin is this path's. The launch latency comes from the clock pin and
    # is zero for ideal clocks. The path's points are not read, because
    # OpenSTA 3.1.0 crashed on them with propagated clocks and parasitics.
    set launch_latency [expr {$clock_tree_built ? [get_property [get_pins $launch/CLK] arrival_max_rise] : 0.0}]
    set arrival -1e30
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [expr {max($arrival, [get_property [get_pins $capture/D] $property])}]
    }
    set delay   [expr {$arrival - $launch_latency}]
    set longest [expr {max($longest, $delay)}]
    set latest  [expr {max($latest, $arrival)}]
    foreach property {arrival_min_rise arrival_min_fall} {
      set earliest [expr {min($earliest, [get_property [get_pins $capture/D] $property])}]
    }
  }
  set bit_count [expr {[llength $bits] / 2}]
  set spread [expr {$bit_count > 1 ? $latest - $earliest : 0.0}]

  puts [format "GRAY RESULT %s %s bits %d spread %.1f delay %.1f" $bus $corner $bit_count $spread $longest]
  if {$spread > [dict get $limits spread]} {
    lappend failures [format "%s %s spread %.1f ps over %.1f ps" $bus $corner $spread [dict get $limits spread]]
  }
  if {$longest > [dict get $limits delay]} {
    lappend failures [format "%s %s delay %.1f ps over %.1f ps" $bus $corner $longest [dict get $limits delay]]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure $failures {
  puts "GRAY FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "GRAY PASS: $corner"
