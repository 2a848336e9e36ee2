source [file join [file dirname [info script]] .. flow common kit.tcl]
set check_prefix flat
source [file join [file dirname [info script]] check_session.tcl]

set mode $::env(MODE)
set corners {ss SS ff FF}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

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

# The top's own cells may carry a slice's name too (clock trim buffers), so
# the slices are told by their master.
set slices [get_cells -quiet -filter "ref_name == rop_slice" u_slice_*]
set slice_names [lsort [lmap cell $slices {get_full_name $cell}]]
if {$slice_names ne {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}} {
  fail "expected the slices u_slice_0 to u_slice_7, found $slice_names"
}

# PARASITICS
# The top's nets, then each slice's own under its instance.
lassign [read_flat_parasitics $slice_names] missing partial floating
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

# PORT PATHS
# Sign-off of the top times every path from or to a top port, through the
# slice's timing view where a scan port runs into a slice. The port budgets
# count from the mean clock arrival at the top's own registers, while in this
# session the SDC's helper takes the mean over every register, the slices'
# included, so such paths are printed and not judged.
group_path -name top_ports -from [all_inputs]
group_path -name top_ports -to [all_outputs]

set slice_pins [get_pins -of_objects $slices]

proc is_port {pin} {
  return [$pin is_top_level_port]
}

# Where a path lies: inside one slice, across a slice edge, or in the top.
proc path_level {from to} {
  set from_slice [regexp {^(u_slice_\d+)/} $from -> from_name]
  set to_slice [regexp {^(u_slice_\d+)/} $to -> to_name]
  if {$from_slice && $to_slice && $from_name eq $to_name} {
    return "inside $from_name"
  } elseif {$from_slice || $to_slice} {
    return "across a slice edge"
  }
  return "top"
}

# SLACK
set misses [expr {$unannotated + $partial > 0}]
set worst_setup 1e9
set worst_hold 1e9
dict for {corner process} $corners {
  foreach {check delay} {setup max hold min} {
    set register_slack 1e9
    set port_slack 1e9
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
      set from [get_property $path startpoint]
      set to [get_property $path endpoint]
      set slack [sta::time_sta_ui [$path slack]]
      if {[is_port $from] || [is_port $to]} {
        if {$slack < $port_slack} {
          set port_slack $slack
          set port_path "[get_full_name $from] to [get_full_name $to]"
        }
      } elseif {$slack < $register_slack} {
        set register_slack $slack
        set register_path "[get_full_name $from] to [get_full_name $to]"
        set level [path_level [get_full_name $from] [get_full_name $to]]
      }
    }
    if {$register_slack == 1e9} {
      fail "no $check path between registers at $process"
    }
    puts [format "flat: %-5s %-2s %-5s %8.1f ps worst, %s, %s" $mode $process $check $register_slack $level $register_path]
    if {$port_slack < 1e9} {
      puts [format "flat: %-5s %-2s %-5s %8.1f ps at a top port (not judged), %s" $mode $process $check $port_slack $port_path]
    }

    # Worst path between registers through a slice pin, for the record. The
    # scan ports run through slice pins too, but their paths keep to their own
    # group.
    set edge_paths [find_timing_paths -through $slice_pins -path_delay $delay -scenes $corner \
      -group_path_count 1 -sort_by_slack]
    foreach path $edge_paths {
      set from [get_property $path startpoint]
      set to [get_property $path endpoint]
      if {![is_port $from] && ![is_port $to]} {
        puts [format "flat: %-5s %-2s %-5s %8.1f ps worst across a slice edge, %s to %s" $mode $process $check \
          [sta::time_sta_ui [$path slack]] [get_full_name $from] [get_full_name $to]]
        break
      }
    }
    report_checks -scenes $corner -path_delay $delay -group_path_count 5 -sort_by_slack -fields {slew capacitance} \
      > $report_dir/${mode}_${process}_$check.rpt
    if {$register_slack < 0.0} {
      set misses 1
    }
    if {$check eq "setup"} {
      set worst_setup [expr {min($worst_setup, $register_slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $register_slack)}]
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
