source [file join [file dirname [info script]] .. flow common kit.tcl]

set mode $::env(MODE)
set corners {ss SS ff FF}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc fail {text} {
  puts "flat: $text"
  puts "FAIL"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "file '$path' not readable"
  }
  return $path
}

# LIBRARIES
# One session a mode, with both corners. The SDC's port budgets come from the
# mean clock arrival, which its helper finds only in a session of corners, not
# of modes.
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach file [liberty_files $process] {
    read_liberty -corner $corner $file
  }
}

# NETLISTS
read_verilog [need_file $::env(SLICE_NETLIST)]
read_verilog [need_file $::env(TOP_NETLIST)]
link_design rop_top

set slices [get_cells -quiet u_slice_*]
if {[llength $slices] != 8} {
  fail "expected eight slice instances, found [llength $slices]"
}

# PARASITICS
# The top's nets, then each slice's own under its instance.
read_spef [need_file $::env(TOP_SPEF)]
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_slice_$index [need_file $::env(SLICE_SPEF)]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation report not understood"
}

# A driver whose net has no load has no wire to extract, and counts for nothing.
# Loads are the driver's wire edges in the timing graph, which cross the slice
# boundary where the net does.
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

set floating 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    fail "unannotated driver '$name' not found in the netlist"
  }
  if {[wire_loads $pin] == 0} {
    incr floating
  } else {
    lappend missing $name
  }
}
set handle [open $report_dir/${mode}_unannotated.rpt w]
puts $handle [join $missing "\n"]
close $handle
set unannotated [llength $missing]
puts "flat: $unannotated loaded drivers without parasitics, $partial partly without, $floating without loads"

# CONSTRAINTS
# The SDC comes after the parasitics, so that the register it takes as the
# mean clock arrival is chosen on the extracted tree. The netlists carry a
# built tree, so every clock is propagated.
set ::clock_tree_built 1
read_sdc [need_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# SLACK
set misses [expr {$unannotated + $partial > 0}]
set worst_setup 1e9
set worst_hold 1e9
dict for {corner process} $corners {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no $check path at $process"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "flat: %-5s %-2s %-5s %8.1f ps" $mode $process $check $slack]
    report_checks -scenes $corner -path_delay $delay -group_path_count 5 -sort_by_slack -fields {slew capacitance} \
      > $report_dir/${mode}_${process}_$check.rpt
    if {$slack < 0.0} {
      set misses 1
    }
    if {$check eq "setup"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
}

puts [format "FIGURE flat_setup_slack_ps_%s %.1f" $mode $worst_setup]
puts [format "FIGURE flat_hold_slack_ps_%s %.1f" $mode $worst_hold]
if {$misses} {
  puts "FAIL"
  exit 1
}
puts "PASS"
