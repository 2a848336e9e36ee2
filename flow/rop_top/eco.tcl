source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common tree.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

load_stage route $repair_corners
read_slice_view $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT REGISTER TRIM ON ROUTED WIRES
# The clock stage trims on placement estimates, and routing can leave a group
# of port registers 30 ps before the mean again (twelve registers behind one
# gate of column 3's spine). One more pass on the extracted wires delays such
# drivers, and the new buffers are placed and routed in place. Timing sees the
# extraction only once it is read back as a SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path eco_trim spef]
read_spef [stage_path eco_trim spef]
global_route -start_incremental
if {[trim_port_clocks $retrim_window 1 clock_retrim {}] > 0} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [report_path eco_trim_drc.rpt] -droute_time_limit $route_time_limit
} else {
  global_route -end_incremental
}

source [file join [file dirname [info script]] .. common eco.tcl]
