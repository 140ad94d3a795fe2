# hmb_slice functional mode, in ps and fF

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# core_clk and ring_clk crossings
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer
# or is held stable by a synchronized handshake, so it is bounded to one core
# period rather than cut. Hold between unrelated edges has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# drivers and loads
# Timing views are written without a driving cell, whose delay would
# otherwise be counted into every arc of the view. Each output drives up to
# 280 um of spine wire to its relay register, 48 fF at the 0.172 fF/um of M5
# (Chixoy-HMB implementation plan, section Port budgets).
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 48 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# spine relays, scan and core reset
# The relay registers of the slice's row pair sit in the spine, up to 280 um
# of wire from any slice pin on the 626 um die. An input arrives at most
# 263 ps after the relay's clock, and an output needs 185 ps of wire and
# relay setup. Both get 28 ps for the difference between the relay's clock
# tap and the slice's mean arrival (291 and 213 ps), and are rounded up. The
# flat run checks the top's part of each boundary path against these figures
# in all eight positions (scripts/check_port_budgets.tcl).
set core_inputs [get_ports {t2s_* core_rst_n scan_in*}]
set core_outputs [get_ports {s2t_* scan_out*}]
set_input_delay {*}$core_reference -max 300 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 220 $core_outputs
set_output_delay {*}$core_reference -min 10 $core_outputs

# register ring
# A hop between two stops is at most 200 um of wire, so each side of a hop
# keeps 2.37 ns of the 5 ns cycle.
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_* ring_rst_n}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_reference -max 2600 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2600 $ring_outputs
set_output_delay {*}$ring_reference -min 10 $ring_outputs
