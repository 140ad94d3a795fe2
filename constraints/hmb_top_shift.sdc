# hmb_top scan shift mode (ps, fF)

# clocks
# The tester drives both clock pins at 100 MHz from one source while
# shifting, so the two clocks are timed as one and chains may cross between
# them through their lockup latches.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every scan flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# electrical limits
# The slices' port budgets assume their inputs within the slice's own slew
# limit, which the top's long nets into the slice pins broke (330 ps).
set_max_transition 250 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# scan chains
# Each chain ends in a lockup latch, which opens on the falling edge, half a
# period into the shift cycle. The tester strobes scan_out 2 ns ahead of the
# next rising edge.
set_input_delay {*}$core -max 5000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The functional ports hold still while shifting. They keep the same share
# of the period as in functional mode.
set fabric_inputs [get_ports {fab_req_valid fab_req_write fab_req_id* fab_req_addr* fab_req_data* fab_req_be* fab_rsp_ready}]
set fabric_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_id* fab_rsp_write fab_rsp_error fab_rsp_data*}]
set_input_delay {*}$core -max 4000 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 4000 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

set link_inputs [get_ports {m2s_*_ready s2m_*_valid s2m_ndr_opcode* s2m_ndr_tag* s2m_drs_opcode* s2m_drs_tag* s2m_drs_poison s2m_drs_data* s2m_bisnp_opcode* s2m_bisnp_bitag* s2m_bisnp_addr*}]
set link_outputs [get_ports {m2s_*_valid m2s_req_opcode* m2s_req_tag* m2s_req_addr* m2s_rwd_opcode* m2s_rwd_tag* m2s_rwd_addr* m2s_rwd_data* m2s_rwd_be* m2s_birsp_opcode* m2s_birsp_bitag* s2m_*_ready}]
set_input_delay {*}$core -max 4500 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 4500 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_node* ring_in_addr* ring_in_data* ring_in_status* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_node* ring_out_addr* ring_out_data* ring_out_status*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The reset pins are asynchronous and feed only the first stage of their
# reset synchronizer. The bound keeps the pin-to-synchronizer wire inside
# half a period. The hold check is removed because the arrival has no
# relation to the clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
