# hmb_top functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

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

# fabric port
set fabric_inputs [get_ports {fab_req_valid fab_req_write fab_req_id* fab_req_addr* fab_req_data* fab_req_be* fab_rsp_ready}]
set fabric_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_id* fab_rsp_write fab_rsp_error fab_rsp_data*}]
set_input_delay {*}$core -max 400 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 400 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# link port
set link_inputs [get_ports {m2s_*_ready s2m_*_valid s2m_ndr_opcode* s2m_ndr_tag* s2m_drs_opcode* s2m_drs_tag* s2m_drs_poison s2m_drs_data* s2m_bisnp_opcode* s2m_bisnp_bitag* s2m_bisnp_addr*}]
set link_outputs [get_ports {m2s_*_valid m2s_req_opcode* m2s_req_tag* m2s_req_addr* m2s_rwd_opcode* m2s_rwd_tag* m2s_rwd_addr* m2s_rwd_data* m2s_rwd_be* m2s_birsp_opcode* m2s_birsp_bitag* s2m_*_ready}]
set_input_delay {*}$core -max 450 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 450 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_node* ring_in_addr* ring_in_data* ring_in_status* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_node* ring_out_addr* ring_out_data* ring_out_status*}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports carry nothing while scan_en is low, yet the chain ends are
# registers and stay timed. The budget that matters for them is the shift
# mode's.
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Each slice's chain ends in a lockup latch that is open while the clock is
# low, so every hop from one slice's scan_out through the top to the next
# slice's scan_in or to the first flop of the top's own segment, and the
# last one to scan_out, is a half-cycle path. In this mode scan_en is held
# low, so a slice's scan_in reaches only the scan input of its first flop,
# and a slice's scan_out only the scan input of the top's first flop, which
# the flops' multiplexers do not select, and scan_out is not read. The scan
# stitching stage stops on any scan flop or lockup whose enable is not
# scan_en, so this holds on every chain. These hops are timed in shift mode
# instead.
# Chain 7 ends in the ring_clk segment, whose hops stay under the bound on
# crossings below.
set_false_path -setup -from [get_clocks core_clk] -through [get_pins u_slice_*/scan_out*]
set_false_path -setup -from [get_clocks core_clk] -to [get_pins u_slice_*/scan_in*]
set_false_path -setup -from [get_clocks core_clk] -to [get_ports scan_out*]

# The reset pins are asynchronous and feed only the first stage of their
# reset synchronizer. The bound keeps the pin-to-synchronizer wire inside
# half a period of that clock. The hold check is removed because the
# arrival has no relation to the clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# core_clk and ring_clk are asynchronous. Every path between them goes
# through a two-flop synchronizer or is data held stable by a synchronized
# handshake, so each is bounded to one core_clk period instead of timed as
# a synchronous transfer, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
