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

# A clock buffer at x y (microns) on the net, driving a new net named after
# it. The net's name must differ from the buffer's, or a SPEF reader takes the
# net's nodes for pins of the buffer. Repair leaves the buffer alone.
proc clock_buffer {name net x y} {
  global trunk_buffer trunk_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  set_dont_touch $name
  lappend trunk_cells $inst
  return $out
}

# A straight run along y from x_from to x_to, cut into equal steps of at most
# the repeater distance, with the buffer named name at x_to. Returns the net
# that this buffer drives.
proc clock_leg {name net x_from x_to y} {
  global repeater_distance
  set steps [expr {int(ceil(abs($x_to - $x_from) / $repeater_distance))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [clock_buffer ${name}_$step $net [expr {$x_from + $step * ($x_to - $x_from) / $steps}] $y]
  }
  return [clock_buffer $name $net $x_to $y]
}

proc nearest_tap {x taps} {
  set nearest 0
  for {set i 1} {$i < [llength $taps]} {incr i} {
    if {abs($x - [lindex $taps $i]) < abs($x - [lindex $taps $nearest])} {
      set nearest $i
    }
  }
  return $nearest
}

proc median {values} {
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

load_stage place $repair_corners
read_slice_view $repair_corners
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# SINKS
# The mirrored rows put both slice clock pins of a column at one x, and the
# column's tap stands there on the spine centre line. The top's own sinks,
# end bands included, go to the nearest tap.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set pin_xs {}
set pin_ys {}
foreach inst [instances_of rop_slice] {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend pin_xs $x
  lappend pin_ys $y
}
set taps [lmap x [lsort -integer -unique $pin_xs] {microns $x}]
set spine_y [microns [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]]

set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  lassign [pin_place $iterm] x y
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "slices" : "spine"}]
  dict lappend sinks [list [nearest_tap [microns $x] $taps] $kind] $iterm
  $iterm disconnect
}

# TRUNK
set trunk_cells {}
set west [microns [[$block getCoreArea] xMin]]
set centre [mean [list [lindex $taps 0] [lindex $taps end]]]
set entry_net [clock_buffer clock_entry $clock_net $west $spine_y]
set centre_net [clock_leg clock_trunk $entry_net $west $centre $spine_y]

# H-TREE
# The centre drives the middles of the west and east column pairs, and each
# middle drives its two taps, over legs of equal length and buffering.
set tap_nets [dict create]
foreach side {west east} pair {{0 1} {2 3}} {
  set middle [mean [lmap column $pair {lindex $taps $column}]]
  set middle_net [clock_leg clock_h_$side $centre_net $centre $middle $spine_y]
  foreach column $pair {
    dict set tap_nets $column [clock_leg clock_tap_$column $middle_net $middle [lindex $taps $column] $spine_y]
  }
}

# TAPS
# A tap drives the clock pins of its two slices, at the same distance above
# and below the spine, and the root of its column's spine tree.
set spine_nets {}
dict for {column tap_net} $tap_nets {
  foreach iterm [dict get $sinks [list $column slices]] {
    $iterm connect $tap_net
  }
  set spine_net [clock_buffer clock_spine_$column $tap_net [lindex $taps $column] $spine_y]
  foreach iterm [dict get $sinks [list $column spine]] {
    $iterm connect $spine_net
  }
  lappend spine_nets [$spine_net getName]
}
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
puts "clock: [llength $trunk_cells] trunk, H-tree and tap buffers, taps at [join [lmap x $taps {format %.3f $x}] {, }] on y [format %.3f $spine_y]"

# TRUNK WIRES
# The trunk and the H-tree run on M6, the horizontal layer of least
# resistance, and the taps come down to the slice pins on M5. They keep
# triple spacing, since coupling to the crowded spine otherwise parts the
# legs of one level by up to 20 ps. The legs of each level are matched in
# length.
create_ndr -name clock_trunk -spacing *3
set level_nets {}
foreach inst $trunk_cells {
  set name [[[$inst findITerm Y] getNet] getName]
  if {$name in $spine_nets} {
    continue
  }
  assign_ndr -ndr clock_trunk -net $name
  if {[string match clock_tap_* $name]} {
    route_on_layers M5-M6 $name
    dict lappend level_nets taps $name
  } else {
    route_on_layers M6-M7 $name
    if {[string match clock_h_* $name]} {
      dict lappend level_nets [string map {west side east side} $name] $name
    }
  }
}
dict for {level names} $level_nets {
  route_to_equal_length $names
}

# SPINE TREES
# The tree builder builds below the listed nets only. It balances a clock
# gate's registers with the rest only when the gate's net is left out, but
# then gives that net no tree. Compact gates are left out. A gate of the
# spine whose registers lie far apart is listed to keep its clock slew in
# bounds, and is balanced below. reg_clk keeps its own tree from its port,
# with its few gates left out.
set gated_nets {}
set gate_registers [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]
      || [[[$inst findITerm CLK] getNet] getName] ni $spine_nets} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[microns $span] <= $gate_tree_span} {
    continue
  }
  lappend gated_nets [$net getName]
  dict set gate_registers [$inst getName] [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
}
puts "clock: [llength $gated_nets] clock gates get a tree of their own"
set tree [tree_cells $tree_pattern]
clock_tree_synthesis -clk_nets [concat $spine_nets reg_clk $gated_nets] -root_buf [lindex $tree 0] \
  -buf_list $tree -max_skew $max_skew -max_slew $max_clock_slew -no_inverters

# LATE GATES
# A listed gate's own tree adds to the depth of the spine tree. A gate whose
# registers come later than the column's median by more than the tolerance
# takes its clock from the net further up the spine tree that brings them
# nearest to the median.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    lassign [pin_place [$inst findITerm [get_property $pin lib_pin_name]]] x y
    dict lappend registers [nearest_tap [microns $x] $taps] [get_full_name $pin]
  }
}
set medians [dict map {column pins} $registers {median [lmap pin $pins {pin_arrival $pin clk slow}]}]
set moved 0
dict for {gate pins} $gate_registers {
  set clock_iterm [[$block findInst $gate] findITerm CLK]
  lassign [pin_place $clock_iterm] x y
  set column [nearest_tap [microns $x] $taps]
  set late [expr {[mean [lmap pin $pins {pin_arrival $pin clk slow}]] - [dict get $medians $column]}]
  if {$late <= $balance_tolerance} {
    continue
  }
  set now [pin_arrival $gate/CLK clk slow]
  set best_net [$clock_iterm getNet]
  set best_late $late
  set net $best_net
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set after [expr {$late + [pin_arrival [$driver getName]/Y clk slow] - $now}]
    if {abs($after) < abs($best_late)} {
      set best_late $after
      set best_net $net
    }
    if {[$driver getName] eq "clock_spine_$column"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$best_net ne [$clock_iterm getNet]} {
    $clock_iterm disconnect
    $clock_iterm connect $best_net
    incr moved
  }
  puts [format "clock: %s, %.1f ps late, takes its clock from %s, %.1f ps estimated" $gate $late [$best_net getName] $best_late]
}
puts "clock: $moved late gates take their clock further up"
estimate_parasitics -placement

# BALANCE
# The slices' registers take the clock at the tap plus the view's insertion
# delay. Each column's spine tree gets buffers in front of its root for as
# long as one more would leave the column's mean arrival no more than the
# tolerance after the slices' registers. The spine thus ends up to one buffer
# early, which the scan port paths into the far slices need for setup. The
# tree builder ignores set_clock_latency on pins, so the delay is built.
set insertion [view_insertion $::env(SLICE_LIB)]
foreach column [lsort -integer [dict keys $registers]] {
  set pins [dict get $registers $column]
  set target [expr {[mean [lmap iterm [dict get $sinks [list $column slices]] {
    pin_arrival [[$iterm getInst] getName]/clk clk slow}]] + $insertion}]
  set root clock_spine_$column/A
  unset_dont_touch clock_spine_$column
  set behind [expr {[mean [lmap pin $pins {pin_arrival $pin clk slow}]] - [pin_arrival $root clk slow]}]
  set step 0.0
  for {set added 0} {$added < $max_pad_buffers} {incr added} {
    set arrival [expr {[pin_arrival $root clk slow] + $behind}]
    if {$arrival + $step > $target + $balance_tolerance} {
      break
    }
    set_dont_touch [insert_buffer -load_pins [get_pins $root] -buffer_cell $pad_buffer \
      -buffer_name clock_pad_$column -net_name clock_pad_${column}_net -location [list [lindex $taps $column] $spine_y]]
    estimate_parasitics -placement
    set step [expr {[pin_arrival $root clk slow] + $behind - $arrival}]
  }
  set_dont_touch clock_spine_$column
  puts [format "clock: column %d gets %d pad buffers, spine registers at %.1f ps against slice registers at %.1f ps" \
    $column $added [mean [lmap pin $pins {pin_arrival $pin clk slow}]] $target]
}
detailed_placement

# PORT REGISTER TRIM
# The gates and leaves of the spine trees give the port registers two bands
# about 30 ps apart.
trim_port_clocks $trim_window $trim_late $trim_passes clock_trim $pad_buffer {estimate_parasitics -placement}
detailed_placement

# PORT BUDGETS
# The SDC is read again so that every port budget counts from the mean clock
# arrival at the registers of the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts [format "clock: top registers at a mean of %.1f ps, slice registers at %.1f ps" \
  [mean_clock_arrival clk slow] [expr {[mean [lmap inst [instances_of rop_slice] {
    pin_arrival [$inst getName]/clk clk slow}]] + $insertion}]]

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
