source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common tree.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

# The insertion delay of a block's clock pin in its timing view, midway
# between the early and the late table, at a clock slew of about 20 ps.
proc view_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set total 0.0
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;"
    append pattern {\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
    if {![regexp $pattern $text -> template values]} {
      error "no ${side}_clock_tree_path in $view"
    }
    set pattern "lu_table_template\\($template\\)"
    append pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
    regexp $pattern $text -> index
    set slews [split $index ,]
    set nearest 0
    for {set i 0} {$i < [llength $slews]} {incr i} {
      if {abs([lindex $slews $i] - 20) < abs([lindex $slews $nearest] - 20)} {
        set nearest $i
      }
    }
    set total [expr {$total + [lindex [split $values ,] $nearest]}]
  }
  return [expr {$total / 2}]
}

# The rising clock arrival at a pin, midway between early and late.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# The tree builder leaves a block's registers, at its clock pin plus the
# view's insertion delay, earlier than the mean of the level's own registers.
# Each block clock pin gets buffers in front, placed at the pin, until its
# registers meet that mean within the tolerance, so that the port budgets on
# both sides of the block edge count from one arrival.
proc trim_block_clocks {master view clock corner cell tolerance} {
  set insertion [view_insertion $view]
  estimate_parasitics -placement
  set target [mean_clock_arrival $clock $corner]
  foreach inst [instances_of $master] {
    set name [$inst getName]
    lassign [[$inst findITerm $clock] getAvgXY] found x y
    for {set added 0} {$added < 16} {incr added} {
      set arrival [expr {[pin_arrival $name/$clock $clock $corner] + $insertion}]
      if {$arrival >= $target - $tolerance} {
        break
      }
      set_dont_touch [insert_buffer -load_pins [get_pins $name/$clock] -buffer_cell $cell \
        -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim -location [list [microns $x] [microns $y]]]
      estimate_parasitics -placement
    }
    puts [format "clock: %s gets %d trim buffers, registers at %.1f ps against a mean of %.1f ps" \
      $name $added $arrival $target]
  }
}

load_stage place $repair_corners
read_slice_view $repair_corners
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# TREE
# The stock tree, balanced over the top's own registers and the slices'
# clock pins, whose insertion delay comes from the slice's timing view.
set tree [tree_cells $tree_pattern]
clock_tree_synthesis -root_buf [lindex $tree 0] -buf_list $tree -max_skew $max_skew \
  -max_slew $max_clock_slew -no_inverters

# PORT BUDGETS
# The SDC is read again so that every port budget counts from the mean clock
# arrival at the registers of the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# SLICE CLOCK TRIM
trim_block_clocks rop_slice $::env(SLICE_LIB) clk slow $trim_buffer $trim_tolerance
detailed_placement

# REPAIR
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format full_clock > [report_path clock_hold_before.rpt]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency > [report_path clock_latency.rpt]
report_clock_skew > [report_path clock_skew.rpt]
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > [report_path clock_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 > [report_path clock_hold_$corner.rpt]
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage clock
