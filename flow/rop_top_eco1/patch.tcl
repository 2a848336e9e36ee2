source [file join [file dirname [info script]] .. rop_top setup.tcl]
source $::env(PNR_EDIT_HOOKS)

read_db $::env(ECO_START)
read_libraries $repair_corners
read_slice_view $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set summary [open [report_path patch_summary.txt] w]
puts $summary "start_instances [llength [[ord::get_db_block] getInsts]]"

# FUNCTIONAL PATCH
# The edit list names the gates of each changed cone of the synthesized
# patch, and the registers, macro pins and ports at their leaves.
open_layout_edits
source [file join [file dirname [info script]] edits.tcl]
source $::env(ECO_EDITS)
set removed [eco_sweep]
eco_seed_places
puts $summary "cells_added [llength $eco_new_cells]"
puts $summary "registers_added [llength $eco_new_registers]"
puts $summary "cells_swept [llength $removed]"
foreach cell $removed {
  puts $summary "swept $cell"
}
foreach inst $eco_new_cells {
  puts $summary "added [$inst getName] [[$inst getMaster] getName]"
}
flush $summary

# PLACE AND ROUTE THE EDIT
# Released cells are locked while the new ones and the repair's buffers are
# legalised, so that none of them moves to make room.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]
      && [lsearch -exact $eco_new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set routed [route_layout_edits -route_time_limit $route_time_limit]
puts $summary "edit_route $routed"
report_checks -path_delay max -corner slow -group_path_count 10 > [report_path edit_setup_slow.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [report_path edit_hold_fast.rpt]
flush $summary

# LIMITS AND TIMING ON EXTRACTED WIRES
# Only the new cells and the nets of the patch are repaired: every other
# cell is held by dont_touch for the repair, so that the released placement
# stands. The margins are those of the released layout's last stage.
set held 0
set held_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $eco_new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    incr held
  }
}
puts $summary "cells_held $held"
set_max_transition [expr {$cell_slew_limit * (100 - $eco_slew_margin) / 100.0}] [current_design]
repair_layout_edits -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -route_time_limit $route_time_limit -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_antennas -report_file [report_path eco_antennas.rpt]

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path eco_limits.rpt]
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > [report_path eco_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 > [report_path eco_hold_$corner.rpt]
}
report_worst_slack -max
report_worst_slack -min
puts $summary "end_instances [llength [[ord::get_db_block] getInsts]]"
close $summary

save_stage eco
