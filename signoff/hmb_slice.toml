include = "signoff/hmb_slice.limits.toml"
design = "designs/hmb_slice.json"

[files]
synth = "build/hmb_slice/1_synth.v"
odb = "build/hmb_slice/6_final.odb"
gds = "build/hmb_slice/6_final.gds"

# Slice port budgets against the spine relays, derived in the plan
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 2.6]
output_ns = [0.01, 2.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 36

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.01, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 36

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hmb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmb_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after placement"
