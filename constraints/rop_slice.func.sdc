# CLOCK

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE

set_case_analysis 0 [get_ports scan_en]    ;# functional mode: scan flops take D
set_case_analysis 0 [get_ports test_mode]  ;# functional mode: clock gates follow their enables and resets pass the synchronizers

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file macros have a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT BUDGETS

# Every port is registered beside its pin, and the top's spine register of the column gets
# 667 ps of the period on its side of the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max 667

# slice reset, already synchronized in the top
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# quads and quad credits
set_input_delay {*}$outside -max $outside_max [get_ports qd_*]
set_input_delay {*}$outside -min 0 [get_ports qd_*]
set_output_delay {*}$outside -max $outside_max [get_ports sts_qcredit]
set_output_delay {*}$outside -min 0 [get_ports sts_qcredit]

# fill requests and fill beats
set_output_delay {*}$outside -max $outside_max [get_ports fq_*]
set_output_delay {*}$outside -min 0 [get_ports fq_*]
set_input_delay {*}$outside -max $outside_max [get_ports fd_*]
set_input_delay {*}$outside -min 0 [get_ports fd_*]

# evict beats and credits
set_output_delay {*}$outside -max $outside_max [get_ports {ev_valid ev_tile* ev_beat* ev_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ev_valid ev_tile* ev_beat* ev_data*}]
set_input_delay {*}$outside -max $outside_max [get_ports {ev_credit ev_done}]
set_input_delay {*}$outside -min 0 [get_ports {ev_credit ev_done}]

# blend-state writes, commands and status
set_input_delay {*}$outside -max $outside_max [get_ports {bs_* ctl_*}]
set_input_delay {*}$outside -min 0 [get_ports {bs_* ctl_*}]
set_output_delay {*}$outside -max $outside_max [get_ports {sts_idle sts_cmd_done}]
set_output_delay {*}$outside -min 0 [get_ports {sts_idle sts_cmd_done}]

# scan chains
set_input_delay {*}$outside -max $outside_max [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
