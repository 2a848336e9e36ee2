source [file join [file dirname [info script]] .. flow common kit.tcl]

source [file join [file dirname [info script]] power_report.tcl]

set supply_v 0.7
set limit_pct 2.0
set min_annotated_pct 95.0
set slice_count 8

proc fail {text} {
  puts "ir: $text"
  puts "FAIL"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "file '$path' not readable"
  }
  return $path
}

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# LAYOUT
# The DEF carries the top's netlist, so the Verilog is not read beside it.
read_layout_libraries
read_lef [need_file $::env(SLICE_LEF)]
read_def [need_file $::env(TOP_DEF)]

set slices [get_cells -filter "ref_name == rop_slice" *]
if {[llength $slices] != $slice_count} {
  fail "[llength $slices] instances of rop_slice in the layout, expected $slice_count"
}

# TIMING VIEWS
# Typical corner, as sign-off takes for power. The slice's view has no power
# tables, so the slices add nothing to the figure from Liberty.
foreach file [liberty_files TT] {
  read_liberty $file
}
read_liberty [need_file $::env(SLICE_LIB)]

set ::clock_tree_built 1
read_sdc [need_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
read_spef [need_file $::env(TOP_SPEF)]

# ACTIVITY
# The workload's file covers the slices too. Their inner names find nothing
# here and are skipped, so only the top's own pins count.
with_output_to_variable reading [list read_saif -scope $::env(SAIF_SCOPE) [need_file $::env(SAIF)]]
if {![regexp {Annotated (\d+) pin activities} $reading]} {
  fail "activity file not read: [string trim $reading]"
}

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
  fail "activity annotation report not understood"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "ir: %.1f%% of the top's pins annotated" $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  fail "activity of [format %.1f $annotated_pct]% of pins, under $min_annotated_pct%"
}

# POWER
set power [power_totals]
foreach group {Total Macro Pad} {
  if {![dict exists $power $group]} {
    fail "power report has no total of group $group"
  }
}
set cells_mw [expr {1e3 * ([dict get $power Total] - [dict get $power Macro] - [dict get $power Pad])}]
if {$cells_mw <= 0.0} {
  fail "no standard-cell power at the top"
}

set slice_mw $::env(SLICE_POWER_MW)
if {![string is double -strict $slice_mw] || $slice_mw <= 0.0} {
  fail "slice power '$slice_mw' mW is not a positive number"
}
foreach slice $slices {
  set_pdnsim_inst_power -inst [get_full_name $slice] -power [expr {$slice_mw * 1e-3}]
}

set total_mw [expr {$cells_mw + $slice_count * $slice_mw}]
puts [format "ir: %.3f mW in the top's cells, %d slices at %.3f mW" $cells_mw $slice_count $slice_mw]
puts [format "FIGURE top_power_mw %.3f" $total_mw]

# GRID RESISTANCE
# The platform leaves M8 and M9 without resistance, which stops the analysis.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FEED
# Each net is fed by its bumps on the 50 um grid, which scripts/bump_grid.py
# puts on the net's M9 straps. The straps must be the net's block pins.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "no net $net in the layout"
  }
  set straps 0
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$net has a pin off M9"
        }
        incr straps
      }
    }
  }
  if {$straps == 0} {
    fail "$net has no pins on M9"
  }
  set handle [open [need_file $::env(VSRC_DIR)/$net.vsrc]]
  set bumps [llength [split [string trim [read $handle]] "\n"]]
  close $handle
  puts "ir: $net has $straps M9 straps and $bumps bumps"
}

# Worst drop in mV at the top's own cells and at the slices, from the
# analysis's voltage at each instance pin
proc worst_drops_mv {file ground} {
  global supply_v
  set slice_names [lmap slice $::slices {get_full_name $slice}]
  set cells 0.0
  set slices 0.0
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$ground ? 1e3 * $voltage : 1e3 * ($supply_v - $voltage)}]
    if {[lindex $fields 0] in $slice_names} {
      set slices [expr {max($slices, $drop)}]
    } else {
      set cells [expr {max($cells, $drop)}]
    }
  }
  close $handle
  return [list $cells $slices]
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

set failed 0
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net -vsrc $::env(VSRC_DIR)/$net.vsrc \
    -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.rpt]
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $analysis -> drop_v]
      || ![regexp {Total power\s*:\s*(\S+) W} $analysis -> grid_w]} {
    fail "no result from the analysis of $net"
  }
  # The grid must carry every slice and cell, so its total is held to the sum above.
  if {abs(1e3 * $grid_w - $total_mw) > 0.01 * $total_mw} {
    fail [format "analysis of %s carried %.3f mW, expected %.3f mW" $net [expr {1e3 * $grid_w}] $total_mw]
  }
  set drop_pct [expr {100.0 * $drop_v / $supply_v}]
  lassign [worst_drops_mv $out_dir/$net.voltage.csv [expr {$net eq "VSS"}]] cells_mv slices_mv
  puts [format "ir: %s drops %.2f mV, at most %.2f mV at the top's cells and %.2f mV at the slices" \
          $net [expr {1e3 * $drop_v}] $cells_mv $slices_mv]
  puts [format "FIGURE top_ir_drop_pct_%s %.3f" $net $drop_pct]
  if {$drop_pct > $limit_pct} {
    set failed 1
  }
}

if {$failed} {
  puts "FAIL"
  exit 1
}
puts "PASS"
