source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common final.tcl]

# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses from the top.
set view_corner $::env(VIEW_CORNER)
set corner [dict get {ss slow tt typical ff fast} $view_corner]
set views [file join $::env(BUILD_DIR) views]
file mkdir $views

read_db [final_path $design.odb]
read_libraries $corner
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef [final_path $design.spef]

# TIMING VIEW
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
report_clock_latency > [report_path views_clock_latency_$view_corner.rpt]

# ABSTRACT, NETLIST AND PARASITICS
# Written once, with the slow view. The abstract blocks M1 to M5 over the
# whole slice but for its pins, so the top routes over it on M6 and M7 alone.
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  file copy -force [final_path $design.v] $views/$design.v
  file copy -force [final_path $design.spef] $views/$design.spef
}
