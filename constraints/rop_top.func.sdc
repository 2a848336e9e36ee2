# CLOCKS

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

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

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# quad ports from shader export
set_input_delay {*}$clk_outside -max 400 [get_ports {sx0_valid sx0_quad* sx1_valid sx1_quad*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {sx0_valid sx0_quad* sx1_valid sx1_quad*}]
set_output_delay {*}$clk_outside -max 400 [get_ports {sx0_ready sx1_ready}]
set_output_delay {*}$clk_outside -min 0 [get_ports {sx0_ready sx1_ready}]

# L2 fill channel
set_output_delay {*}$clk_outside -max 450 [get_ports {l2f_req_valid l2f_req_tile* l2f_req_id* l2f_link_up}]
set_output_delay {*}$clk_outside -min 0 [get_ports {l2f_req_valid l2f_req_tile* l2f_req_id* l2f_link_up}]
set_input_delay {*}$clk_outside -max 450 [get_ports {l2f_req_credit l2f_rsp_*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {l2f_req_credit l2f_rsp_*}]

# L2 evict channel
set_output_delay {*}$clk_outside -max 450 [get_ports {l2e_valid l2e_tile* l2e_beat* l2e_data* l2e_link_up}]
set_output_delay {*}$clk_outside -min 0 [get_ports {l2e_valid l2e_tile* l2e_beat* l2e_data* l2e_link_up}]
set_input_delay {*}$clk_outside -max 450 [get_ports l2e_credit]
set_input_delay {*}$clk_outside -min 0 [get_ports l2e_credit]

# register port
set_input_delay {*}$reg_clk_outside -max 4000 [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_output_delay {*}$reg_clk_outside -max 4000 [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {rp_ack rp_rdata*}]

# scan chains, on the west edge beside the quad ports
# Chain 0 of the top starts with the register port's flops, since the layout
# puts the flops of other clocks at the head of the first chain, so scan_in[0]
# is timed in reg_clk and every other scan input, the slices' included, in clk.
set_input_delay {*}$reg_clk_outside -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[0]}]
set scan_clk_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25]
  scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34]
  scan_in[35]}]
set_input_delay {*}$clk_outside -max 400 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# Scan inputs carry data only in shift. Here scan_en is 0, so every flop that
# a scan input reaches takes D, and the equivalence checks of both levels,
# which hold scan_en and test_mode at 0, find no register whose next state
# reads a scan input. Their setup is timed against ten periods, the shift
# period, and their hold at the launch edge.
set_multicycle_path -setup 9 -from [get_ports scan_in*]
set_multicycle_path -hold 8 -from [get_ports scan_in*]

# RESETS

# rst_n and reg_rst_n are asynchronous and enter through two-flop synchronizers. Bound each to
# one clk period so that it settles within a cycle of the first stage, and drop its hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]  ;# no clock launches a reset

# REGISTER PORT CROSSINGS

# Request, acknowledge and the reg_rst_n copy cross through two-flop synchronizers, and address,
# write data and read data are held while they cross. Bound every reg_clk and clk crossing to one
# clk period, so that each arrives within a cycle of its synchronizer, and drop hold between the
# asynchronous clocks.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]  ;# request, reg_rst_n copy, held address and data
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]  ;# asynchronous clocks
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]  ;# acknowledge and held read data
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]  ;# asynchronous clocks
