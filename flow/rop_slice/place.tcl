source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]
source [file join [file dirname [info script]] .. common judge.tcl]

load_stage pdn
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
# The routing bands over the inner banks are the passages that count.
set passages {}
set core [[ord::get_db_block] getCoreArea]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] < [$core dx] && [$box yMax] == [$core yMax]} {
    lappend passages [list band_[llength $passages] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [$box yMin]] [microns [$box yMax]] {M2 M4}]
  }
}
judge_placement $passages
