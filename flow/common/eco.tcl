# LIMITS ON EXTRACTED WIRES
# Nets that run round a bank are longer than any estimate before routing, so
# slew and load are repaired again on the extracted wires of the routed
# database, with a margin on both limits, and the touched nets are routed
# again. Rounds that leave timing worse are taken back.
# The repair starts only where a limit is broken, so the slew margin is also
# laid on the limit itself for this stage: sign-off's extraction read a pin at
# 329 ps that this stage's read at 311, under the cells' 320 ps and so never
# repaired. The final stage reads the constraints again without it.
set_max_transition [expr {$cell_slew_limit * (100 - $eco_slew_margin) / 100.0}] [current_design]
repair_on_extracted_wires -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -route_time_limit $route_time_limit -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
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

save_stage eco
