# Router steps that OpenROAD has no command for. The layout scripts call these
# procs with the settings of their stage, so that another router needs only a
# new copy of this file.

# REPAIR ON EXTRACTED WIRES
# Slew, load, setup and hold on the extracted wires of a routed layout, with
# the touched nets routed again. Rounds that leave timing or the router's
# checks worse are taken back.
proc repair_on_extracted_wires {args} {
  global platform_dir
  set options [dict merge {-setup_margin 0 -hold_margin 0 -route_time_limit 900 -rounds 1 -any_gain 0 \
    -slew_margin {} -cap_margin {}} $args]
  set command [list repair_routed_timing -setup_margin [dict get $options -setup_margin] \
    -hold_margin [dict get $options -hold_margin] \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -droute_time_limit [dict get $options -route_time_limit]]]
  if {[dict get $options -rounds] > 1} {
    lappend command -rounds [dict get $options -rounds] -more_rounds
  }
  if {[dict get $options -any_gain]} {
    lappend command -all_gains
  }
  set design_args {}
  if {[dict get $options -slew_margin] ne ""} {
    lappend design_args -slew_margin [dict get $options -slew_margin]
  }
  if {[dict get $options -cap_margin] ne ""} {
    lappend design_args -cap_margin [dict get $options -cap_margin]
  }
  if {[llength $design_args] > 0} {
    lappend command -design_args $design_args
  }
  {*}$command
}

# WIRING
# Opens, dangling wires and pins off their nets in a routed layout, counted.
proc count_wiring_faults {} {
  return [check_wiring]
}

# CLOCK NETS
# A net held to a range of layers, and a set of nets routed to equal length.
proc route_on_layers {layers net} {
  set_net_routing -layers $layers $net
}

proc route_to_equal_length {nets} {
  set_net_routing -match_length 1 $nets
}
