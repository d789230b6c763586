# =============================================================================
# report.tcl
# Slack, flat clock arrival and area summary of a top stage
# =============================================================================

# Mean arrival procedures, which a written SDC no longer sources
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

# Rising-edge insertion of a partition clock pin at one corner, in seconds,
# from the clock tree path arcs of the partition's timing view. Its registers
# are rising-edge, so the falling values are left out. kind is min, max or
# mid, the midpoint that stands for the registers' mean.
proc view_insertion {corner pin {kind max}} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach path $::env($variable) {
    if {[string match *fdi_lane* [file tail $path]]} {
      set source [open $path]
      set text [read $source]
      close $source
      set unit 1e-9
      if {[regexp {time_unit\s*:\s*"1ps"} $text]} {
        set unit 1e-12
      }
      if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text range]} {
        return 0.0
      }
      set body [string range $text [lindex $range 1] end]
      if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body next]} {
        set body [string range $body 0 [lindex $next 0]]
      }
      set found [dict create]
      foreach side {min max} {
        set start [string first "timing_type : ${side}_clock_tree_path" $body]
        if {$start < 0 || ![regexp {cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} \
                               [string range $body $start [expr {$start + 400}]] -> value]} {
          utl::error FLW 960 "No rising ${side}_clock_tree_path arc for $pin in [file tail $path]."
        }
        dict set found $side [expr {$value * $unit}]
      }
      if {$kind eq "mid"} {
        return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
      }
      return [dict get $found $kind]
    }
  }
  return 0.0
}

proc arrival_at {name clock corner} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [dict get $times $clock $corner]
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%9.1f %9.1f %9.1f %9.1f" [expr {$low * 1e12}] [expr {$mean * 1e12}] \
    [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
}

# Writes the summary to REPORTS_DIR/NAME.rpt and to the log
proc top_report {name} {
  set block [ord::get_db_block]
  set lines {}

  # Slack by corner
  lappend lines [format "%-8s %-6s %12s %10s" corner check "worst (ps)" "tns (ps)"]
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup -max hold -min} {
      set worst [sta::worst_slack $side -scene $corner]
      set tns   [sta::total_negative_slack $side -scene $corner]
      lappend lines [format "%-8s %-6s %12.1f %10.1f" $corner $check $worst $tns]
    }
  }

  # Clock arrival at the top's registers, the SRAM clock pins and the
  # partition pins. A partition's sinks count with the insertion that its
  # view gives, so the flat row spans the whole tree of the clock.
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  lappend lines ""
  lappend lines [format "%-9s %-6s %-24s %9s %9s %9s %9s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    foreach corner $::env(CORNERS) {
      set top {}
      if {[dict exists $registers $clock]} {
        dict for {pin corners} [dict get $registers $clock] {
          if {[dict exists $corners $corner]} {
            lappend top [dict get $corners $corner]
          }
        }
      }
      set srams {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
          foreach pin {wclk rclk} {
            set time [arrival_at "[$inst getName]/$pin" $clock $corner]
            if {$time ne ""} {
              lappend srams $time
            }
          }
        }
      }
      set partition_pins {}
      set partition_sinks {}
      set pin_name [expr {$clock eq "core_clk" ? "core_clk" : "rx_clk"}]
      set insertion [view_insertion $corner $pin_name mid]
      for {set lane 0} {$lane < 4} {incr lane} {
        set time [arrival_at "u_lane$lane/$pin_name" $clock $corner]
        if {$time ne ""} {
          lappend partition_pins $time
          lappend partition_sinks [expr {$time + $insertion}]
        }
      }
      foreach {label values} [list registers $top "SRAM clock pins" $srams \
                                "partition pins" $partition_pins \
                                [format "partition, +%.0f ps view" [expr {$insertion * 1e12}]] $partition_sinks \
                                flat [concat $top $srams $partition_sinks]] {
        if {[llength $values]} {
          lappend lines [format "%-9s %-6s %-24s %s" $clock $corner $label [spread $values]]
        }
      }
    }
  }

  # Cells and utilization, fill and taps aside. Utilization is the top's
  # cells and SRAMs over the core less the partition footprints.
  set cells 0
  set area  0.0
  set core  [$block getCoreArea]
  set free  [expr {double([$core dx]) * [$core dy]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq "fdi_lane"} {
      set free [expr {$free - $size}]
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    if {![$master isBlock]} {
      incr cells
    }
    set area [expr {$area + $size}]
  }
  set dbu [$block getDbUnitsPerMicron]
  lappend lines ""
  lappend lines [format "cells        %d" $cells]
  lappend lines [format "cell area    %.0f um2 with SRAMs" [expr {$area / $dbu / $dbu}]]
  lappend lines [format "utilization  %.1f%%" [expr {100.0 * $area / $free}]]

  set report [open $::env(REPORTS_DIR)/$name.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]

  report_clock_latency -include_internal_latency -digits 1 >> $::env(REPORTS_DIR)/$name.rpt
  report_clock_skew -setup -include_internal_latency -digits 1 >> $::env(REPORTS_DIR)/$name.rpt
  report_clock_skew -hold -include_internal_latency -digits 1 >> $::env(REPORTS_DIR)/$name.rpt
  report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 \
    -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/$name.rpt
  report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $::env(REPORTS_DIR)/$name.rpt
}
