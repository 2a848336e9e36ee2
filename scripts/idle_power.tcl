source [file join [file dirname [info script]] .. flow common kit.tcl]

source [file join [file dirname [info script]] power_report.tcl]

set limit_pct 15.0
set min_annotated_pct 95.0

proc fail {text} {
  puts "power: $text"
  puts "FAIL"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "file '$path' not readable"
  }
  return $path
}

# DESIGN
# Typical corner, as sign-off takes for the workload's power.
foreach file [liberty_files TT] {
  read_liberty $file
}
read_verilog [need_file $::env(SLICE_NETLIST)]
read_verilog [need_file $::env(TOP_NETLIST)]
link_design rop_top

set ::clock_tree_built 1
read_sdc [need_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

read_spef [need_file $::env(TOP_SPEF)]
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_slice_$index [need_file $::env(SLICE_SPEF)]
}

# POWER OF ONE ACTIVITY FILE
# Standard-cell power is the design's total less its macros and pads. The
# second file must set exactly as many pins as the first, or some would keep
# the first one's activity.
proc cell_power_mw {label saif scope} {
  global min_annotated_pct pins_read
  with_output_to_variable reading [list read_saif -scope $scope [need_file $saif]]
  if {![regexp {Annotated (\d+) pin activities} $reading -> pins]} {
    fail "activity file $saif not read: [string trim $reading]"
  }
  if {[info exists pins_read] && $pins != $pins_read} {
    fail "$saif sets $pins pins, the workload's file $pins_read"
  }
  set pins_read $pins

  with_output_to_variable annotation {report_activity_annotation}
  set annotated 0
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> kind count]} {
      if {$kind eq "unannotated"} {
        incr unannotated $count
      } else {
        incr annotated $count
      }
    }
  }
  if {$annotated + $unannotated == 0} {
    fail "activity annotation report not understood for $saif"
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  set power [power_totals]
  foreach group {Total Macro Pad} {
    if {![dict exists $power $group]} {
      fail "power report has no total of group $group"
    }
  }
  set macros_w [dict get $power Macro]
  set cells_w [expr {[dict get $power Total] - $macros_w - [dict get $power Pad]}]
  puts [format "power: %-9s %.3f mW in standard cells, %.3f mW in macros, %.1f%% of pins annotated" \
          $label [expr {$cells_w * 1e3}] [expr {$macros_w * 1e3}] $annotated_pct]
  if {$annotated_pct < $min_annotated_pct} {
    fail "activity of [format %.1f $annotated_pct]% of pins in $saif, under $min_annotated_pct%"
  }
  return [expr {$cells_w * 1e3}]
}

# WINDOWS
# Both files must cover a window, and the same length of one.
proc window_ns {saif} {
  set handle [open [need_file $saif]]
  set header [read $handle 2000]
  close $handle
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $header -> step unit]
      || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
    fail "no time scale or duration in $saif"
  }
  set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
  return [expr {$duration * $step * $unit_ns}]
}

set workload_ns [window_ns $::env(WORKLOAD_SAIF)]
set idle_ns [window_ns $::env(IDLE_SAIF)]
puts [format "power: windows of %.1f ns (workload) and %.1f ns (idle)" $workload_ns $idle_ns]
if {$workload_ns <= 0.0 || abs($idle_ns - $workload_ns) > 0.01 * $workload_ns} {
  fail "the activity windows are empty or of different lengths"
}

set workload_mw [cell_power_mw workload $::env(WORKLOAD_SAIF) $::env(WORKLOAD_SCOPE)]
set idle_mw [cell_power_mw idle $::env(IDLE_SAIF) $::env(IDLE_SCOPE)]
if {$workload_mw <= 0.0} {
  fail "no standard-cell power in the workload"
}

set share [expr {100.0 * $idle_mw / $workload_mw}]
puts [format "FIGURE idle_power_pct %.2f" $share]
if {$share > $limit_pct} {
  puts "FAIL"
  exit 1
}
puts "PASS"
