# Constraints with faults that flow/common/checks.tcl must report: ring_clk
# is never defined, so the ring registers are unclocked, and one budget names
# ports that do not exist.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk 250 [get_ports {t2s_* core_rst_n}]
set_output_delay -clock core_clk 150 [get_ports {s2t_*}]
set_input_delay -clock core_clk 250 [get_ports {t2s_missing_*}]
