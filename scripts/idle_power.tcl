source [file join [file dirname [info script]] .. flow common kit.tcl]
set check_prefix power
source [file join [file dirname [info script]] check_session.tcl]

source [file join [file dirname [info script]] power_report.tcl]

set limit_pct 15.0
set min_annotated_pct 95.0

# DESIGN
# Typical corner, as sign-off takes for the workload's power.
set corner TT
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_verilog [need_file $::env(SLICE_NETLIST)]
read_verilog [need_file $::env(TOP_NETLIST)]
link_design rop_top

set ::clock_tree_built 1
read_sdc [need_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

lassign [read_flat_parasitics [lmap index {0 1 2 3 4 5 6 7} {format u_slice_%d $index}]] missing partial
if {[llength $missing] + $partial > 0} {
  fail "[llength $missing] loaded drivers without parasitics, $partial partly without"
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

# POWER BY LEVEL
# Every row of the report is counted, so that a cell the report leaves out
# fails the check instead of dropping out of its level.
proc level_power_mw {cells} {
  if {![llength $cells]} {
    return 0.0
  }
  with_output_to_variable report [list report_power -instances $cells -digits 6]
  set rows 0
  set total_w 0.0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s*$} $line -> internal switching leakage total]
        && [string is double -strict $internal] && [string is double -strict $total]} {
      incr rows
      set total_w [expr {$total_w + $total}]
    }
  }
  if {$rows != [llength $cells]} {
    fail "power report lists $rows of [llength $cells] cells"
  }
  return [expr {$total_w * 1e3}]
}

proc standard_cells {pattern} {
  global sram_masters
  set cells {}
  foreach cell [get_cells -filter "is_hierarchical == false" $pattern] {
    if {[get_property $cell ref_name] ni $sram_masters} {
      lappend cells $cell
    }
  }
  return $cells
}

# The slices are found by their master, since the top's clock trim buffers
# carry a slice's name too.
set level_cells [dict create top [standard_cells *]]
foreach slice [get_cells -filter "ref_name == rop_slice" *] {
  set name [get_full_name $slice]
  dict set level_cells $name [standard_cells $name/*]
}
set slice_names [lsort -dictionary [lrange [dict keys $level_cells] 1 end]]
if {[llength $slice_names] != 8} {
  fail "found [llength $slice_names] slices, not 8"
}

# Levels under the activity read last. Their sum must give the whole top's
# standard-cell power, or a cell was counted twice or left out.
proc levels_mw {label whole_mw} {
  global level_cells
  set levels [dict create]
  set sum_mw 0.0
  dict for {level cells} $level_cells {
    set power_mw [level_power_mw $cells]
    dict set levels $level $power_mw
    set sum_mw [expr {$sum_mw + $power_mw}]
  }
  if {abs($sum_mw - $whole_mw) > 1e-3 * $whole_mw} {
    fail [format "levels of the %s add up to %.3f mW, the whole top to %.3f mW" $label $sum_mw $whole_mw]
  }
  return $levels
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

# The files hold only the length of their window, so its start comes from the
# make rule, which set it for the simulation.
puts "power: corner $corner"
foreach {label length_ns prefix} [list workload $workload_ns WORKLOAD idle $idle_ns IDLE] {
  set start_ns [expr {[info exists ::env(${prefix}_START_NS)] ? $::env(${prefix}_START_NS) : ""}]
  if {![string is double -strict $start_ns]} {
    fail "start of the $label window not given (${prefix}_START_NS)"
  }
  set bench [lindex [split $::env(${prefix}_SCOPE) /] 0]
  puts [format "power: %s activity of %s from %.1f ns to %.1f ns" $label $bench $start_ns [expr {$start_ns + $length_ns}]]
}

set workload_mw [cell_power_mw workload $::env(WORKLOAD_SAIF) $::env(WORKLOAD_SCOPE)]
if {$workload_mw <= 0.0} {
  fail "no standard-cell power in the workload"
}
set workload_levels [levels_mw workload $workload_mw]
set idle_mw [cell_power_mw idle $::env(IDLE_SAIF) $::env(IDLE_SCOPE)]
set idle_levels [levels_mw idle $idle_mw]

# LEVEL TABLE
proc share_text {idle_mw workload_mw} {
  if {$workload_mw <= 0.0} {
    return "-"
  }
  return [format "%.2f%%" [expr {100.0 * $idle_mw / $workload_mw}]]
}

puts [format "power: %-10s %12s %12s %10s" level "workload mW" "idle mW" "idle share"]
set slices_workload_mw 0.0
set slices_idle_mw 0.0
foreach level [concat top $slice_names] {
  set level_workload_mw [dict get $workload_levels $level]
  set level_idle_mw [dict get $idle_levels $level]
  if {$level ne "top"} {
    set slices_workload_mw [expr {$slices_workload_mw + $level_workload_mw}]
    set slices_idle_mw [expr {$slices_idle_mw + $level_idle_mw}]
  }
  puts [format "power: %-10s %12.3f %12.3f %10s" $level $level_workload_mw $level_idle_mw \
          [share_text $level_idle_mw $level_workload_mw]]
}
puts [format "power: %-10s %12.3f %12.3f %10s" slices $slices_workload_mw $slices_idle_mw \
        [share_text $slices_idle_mw $slices_workload_mw]]
puts [format "power: %-10s %12.3f %12.3f %10s" all $workload_mw $idle_mw [share_text $idle_mw $workload_mw]]

set share [expr {100.0 * $idle_mw / $workload_mw}]
puts [format "FIGURE idle_power_pct %.2f" $share]
if {$share > $limit_pct} {
  puts "FAIL"
  exit 1
}
puts "PASS"
