set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [report_path route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance} \
  > [report_path route_setup_before.rpt]

# REPAIR ON GLOBAL ROUTES
# Clock nets that still run far after the tree get buffers here, where a
# level sets a longest clock wire. At TT a gated net of 80 um in the slice
# read 77 ps of slew against the 60 ps limit, but buffers added after the
# tree also move its arrivals, so only the longest get them.
if {[info exists clock_wire_length]} {
  repair_clock_nets -max_wire_length $clock_wire_length
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file [report_path route_congestion.rpt] -verbose
estimate_parasitics -global_routing
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > [report_path route_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 > [report_path route_hold_$corner.rpt]
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ANTENNAS
# The kit states no antenna rules and has no diode, so the check is expected
# to be empty and bridges are the only cure.
if {[check_antennas -report_file [report_path route_antennas.rpt]] > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc [report_path route_drc.rpt] -verbose 1 -droute_time_limit $route_time_limit

# REPAIR ON EXTRACTED WIRES
# Slew, setup and hold are repaired once more on the routed wires, which show
# what the estimates of global routes missed, and the touched nets are routed
# again.
repair_on_extracted_wires -hold_margin $hold_margin -route_time_limit $route_time_limit -any_gain $repair_any_gain
check_antennas -report_file [report_path route_antennas.rpt]

save_stage route
