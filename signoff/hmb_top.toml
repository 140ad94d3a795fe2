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

# The chains end in lockup latches that open on the falling edge, half a
# period into the shift cycle; the tester strobes scan_out 2 ns ahead of
# the next rising edge.
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 2.0]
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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches at the boundaries between chain segments on different clock trees"

[[allow]]
what = "constant_output"
names = ["m2s_req_opcode*", "m2s_birsp_opcode*", "m2s_rwd_opcode*"]
reason = "the bridge sends only MemRd on M2S Req and BIRspI on M2S BIRsp, and on M2S RwD only MemWr and MemWrPtl, whose two upper opcode bits are zero"

[[allow]]
what = "unread_input"
names = ["s2m_bisnp_opcode*"]
reason = "every BISnp is answered with BIRspI once its conflict check clears, whatever its opcode"

# clock-domain crossings of the top's ring stop, reset controller and
# register block, and of the scan chains through the slices
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.request", "u_ring_stop.acknowledge"]
reason = "the ring stop's request and acknowledge levels, each through hmb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.answer_data", "u_ring_stop.answer_status"]
reason = "the core's answer, held while acknowledge is up and read in the ring domain only once acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.word_data", "u_ring_stop.word_addr", "u_ring_stop.word_write"]
reason = "the ring word's fields, held while request is up and read in the core domain, by the ring stop and the top registers, only once request has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.first_stage"]
reason = "the core reset pin, through hmb_reset_sync in core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ctrl.u_ring_reset_sync.first_stage"]
reason = "the ring reset pin, through hmb_reset_sync in ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.core_reset_n", "u_reset_ctrl.u_ring_reset_sync.rst_n"]
reason = "the synchronized core reset, seen by the ring stop through hmb_sync so that a ring access during a core reset is answered at once, and the synchronized ring reset, seen in core_clk through hmb_sync for the generation count"

[[crossing]]
scheme = "other"
from = ["scan_lockup_7_ring_clk", "u_slice_*.scan_out"]
to = ["scan_out", "u_slice_*.scan_in"]
reason = "die chain k runs through the top's and every slice's chain k, whose ring segments end chain 7; the chains shift only in shift mode, where the tester runs both clocks in phase"
