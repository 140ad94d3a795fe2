include = "signoff/hmb_top.limits.toml"
design = "designs/hmb_top.json"
patience = 4

# the routed slice's views; CI's early run takes the placed slice's
[vars]
slice_views = "final"

[files]
synth = "build/hmb_top/1_synth.v"
odb = "build/hmb_top/6_final.odb"
gds = "build/hmb_top/6_final.gds"

# Ports that the locked budgets leave out: scan and the clock and reset pins
# in both modes, and every port in shift mode, where the functional ports
# hold still and keep a share of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "hmb_slice"
lef = "build/hmb_slice/$slice_views/hmb_slice.lef"
gds = "build/hmb_slice/6_final.gds"
lib = { slow = "build/hmb_slice/$slice_views/hmb_slice_ss.lib", typical = "build/hmb_slice/$slice_views/hmb_slice_tt.lib", fast = "build/hmb_slice/$slice_views/hmb_slice_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hmb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after placement"
