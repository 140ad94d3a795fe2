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
load_ff = 48

[[timing.port]]
name = "*"
input_ns = [0.0, 0.30]
output_ns = [0.01, 0.22]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 48

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Each chain crosses from a segment on one clock tree to the next through a
# latch open on the low phase, which holds the last bit for half a cycle.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches at the boundaries between chain segments on different clock trees"

# ring stop crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.request", "u_ring_stop.acknowledge"]
reason = "the ring stop's request and acknowledge levels, each through hmb_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the core reset, seen by the ring stop through hmb_sync so that a ring access during a core reset is answered at once"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.answer_data", "u_ring_stop.answer_status"]
reason = "the core's answer, held while acknowledge is up and read in the ring domain only once acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.word_data", "u_ring_stop.word_addr", "u_ring_stop.word_write"]
reason = "the ring word's fields, held while request is up and read in the core domain only once request has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_lockup_7_ring_clk"]
to = ["scan_out"]
reason = "chain 7 ends in the ring segment, and scan_out[7] is used only in shift mode, where the tester runs both clocks in phase"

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
