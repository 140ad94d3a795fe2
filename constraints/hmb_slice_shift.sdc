# hmb_slice scan shift mode, in ps and fF

# clocks
# Both clocks come from the tester in phase during shift, so the step of a
# chain from its core segment into its ring segment is timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold from ring_clk to the core registers is not checked in shift mode.
# Inside the slice no chain steps from its ring segment into a core segment
# (chain 7 ends in the ring segment), so every such path ends at a data input
# that the scan enable deselects, and the value that it carries is never
# captured. The path to scan_out[7] stays timed.
set_false_path -hold -from [get_clocks ring_clk] -to [all_registers -clock core_clk -data_pins]

# Scan enable is held high in shift mode.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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

# Port budgets, the functional mode's, which the 10 ns shift cycle covers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# spine relays, scan and core reset
set core_inputs [get_ports {t2s_* core_rst_n scan_in*}]
set core_outputs [get_ports {s2t_* scan_out*}]
set_input_delay {*}$core_reference -max 300 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 220 $core_outputs
set_output_delay {*}$core_reference -min 10 $core_outputs

# register ring
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_* ring_rst_n}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_reference -max 2600 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2600 $ring_outputs
set_output_delay {*}$ring_reference -min 10 $ring_outputs
