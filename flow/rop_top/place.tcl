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

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by location once the flops have places, then placed again from
# there so that the chain nets are counted.
stitch_scan_chains $scan_chains {scan_in[%d]} {scan_out[%d]} $scan_exclude $scan_band $scan_edge

# PLACEMENT
global_placement -timing_driven -incremental -density $place_density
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
