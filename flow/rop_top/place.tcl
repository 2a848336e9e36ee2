source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]
source [file join [file dirname [info script]] .. common judge.tcl]

load_stage pdn
read_slice_view
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
swap_scan_flops scan_en $scan_exclude
connect_clock_gate_tests test_mode

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by location once the flops have places, then placed again from
# there so that the chain nets are counted.
stitch_scan_chains $scan_chains {scan_in[%d]} {scan_out[%d]} $scan_exclude $scan_band $scan_edge

# PORT BUFFERS
# Every port gets a buffer of its own once the scan outputs are stitched.
# buffer_ports passes over inputs under case analysis, so the two test inputs
# get theirs by hand, kept as they are so that their trees hang behind them.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  set_dont_touch [insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer \
    -net_name ${port}_buffered]
}

# PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# SCAN ENABLE AND TEST MODE TREES
# Both ports are held by case analysis, which repair leaves alone unless told,
# and they fan out to every scan flop, clock gate and slice.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

save_stage place
write_verilog [stage_path place v]

# JUDGE
# The spine is cut at every column boundary and across every column.
set lower [[[ord::get_db_block] findInst u_slice_0] getBBox]
set upper [[[ord::get_db_block] findInst u_slice_4] getBBox]
set passages {}
for {set index 0} {$index < 4} {incr index} {
  set box [[[ord::get_db_block] findInst u_slice_$index] getBBox]
  foreach {name x} [list column_$index [expr {([$box xMin] + [$box xMax]) / 2}] west_of_$index [$box xMin]] {
    lappend passages [list spine_$name [microns $x] [microns [$lower yMax]] [microns [$upper yMin]] {M2 M4 M6}]
  }
}
judge_placement $passages
