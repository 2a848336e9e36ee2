# Router steps for edits of a routed layout, read by the ECO stages only, so
# that the released stages keep their inputs.

# LAYOUT EDITS
# Cells and nets changed by hand on a routed layout: the first call, before the
# edits, opens the session; the second places the changed cells, routes the
# changed nets to the end and extracts. Returns the router's figures.
proc open_layout_edits {} {
  return [follow_edits]
}

proc route_layout_edits {args} {
  set options [dict merge {-route_time_limit 900} $args]
  return [follow_edits -detailed -route_args [list -droute_time_limit [dict get $options -route_time_limit]]]
}

# REPAIR OF THE EDITED PATHS
# Repair on extracted wires that leaves the rest of the layout where it is:
# no cell moves, no clones, no clock changes and no padding of ends that
# already meet hold, and no long nets routed again on faster layers.
proc repair_layout_edits {args} {
  global platform_dir
  set options [dict merge {-setup_margin 0 -hold_margin 0 -route_time_limit 900 -rounds 3 -slew_margin {} \
    -cap_margin {}} $args]
  set design_args {}
  foreach key {slew_margin cap_margin} {
    if {[dict get $options -$key] ne ""} {
      lappend design_args -$key [dict get $options -$key]
    }
  }
  repair_routed_timing -rounds [dict get $options -rounds] -setup_margin [dict get $options -setup_margin] \
    -hold_margin [dict get $options -hold_margin] -skip_layers \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -droute_time_limit [dict get $options -route_time_limit]] \
    -repair_args {-skip_cell_moves -skip_last_gasp -skip_gate_cloning} -hold_args {-hold_missed_only} \
    -design_args $design_args
}
