source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common tree.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

load_stage route $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT REGISTER TRIM ON ROUTED WIRES
# Routing moves the port registers' arrivals from the clock stage's estimates.
trim_port_clocks_routed $retrim_window $trim_late $retrim_passes $trim_buffer

source [file join [file dirname [info script]] .. common eco.tcl]
