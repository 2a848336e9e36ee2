source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common tree.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

load_stage place $repair_corners
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# POCKETS
# The channel of each bank pair opens only at its top, so a clock net that
# reaches into it from the centre runs round the inner bank. Gates whose
# registers lie on both sides are copied, and each channel's sinks hang
# behind a tap of their own in the channel's top row.
set pockets [bank_pockets fakeram_256x128]
split_gates $pockets
join_load_groups
detailed_placement

# TREE
# One tree grows from the entry gate under the clock pin. The SRAM clock pins
# are sinks of it like the flops, and their 50 ps of hold is met by buffers on
# their inputs, placed in the channels beside the banks.
set tree [tree_cells $tree_pattern]
set gate [entry_gate clk]
tap_pockets [[[$gate findITerm GCLK] getNet] getName] [list [lindex $pockets 0] [lindex $pockets 2]] \
  [lindex $tree 0]
detailed_placement
clock_tree_synthesis -root_buf [lindex $tree 0] -buf_list $tree -max_skew $max_skew \
  -max_slew $max_clock_slew -no_inverters
join_load_groups

# PORT BUDGETS
# The SDC is read again so that every port budget counts from the mean clock
# arrival at the registers of the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PORT REGISTER TRIM
# The pockets' registers hang two stages deeper, behind their taps, and the
# port registers can come out in two bands 50 ps apart. Early drivers are
# delayed, and the SDC is read again so that the budgets count from the new
# mean.
estimate_parasitics -placement
trim_port_clocks $trim_window $trim_late $trim_passes clock_trim $trim_buffer {estimate_parasitics -placement}
detailed_placement
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format full_clock > [report_path clock_hold_before.rpt]
report_macro_hold $sram_masters fast [report_path clock_sram_hold_before.rpt]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency > [report_path clock_latency.rpt]
report_clock_skew > [report_path clock_skew.rpt]
report_macro_hold $sram_masters fast [report_path clock_sram_hold.rpt]
foreach corner $repair_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 > [report_path clock_setup_$corner.rpt]
  report_checks -path_delay min -corner $corner -group_path_count 10 > [report_path clock_hold_$corner.rpt]
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage clock
