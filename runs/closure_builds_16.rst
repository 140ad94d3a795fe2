Twelfth slice and sixteenth top
===============================

Layouts of the RTL of commit e0b3bc5 with two flow changes: the slice's ECO
puts relays ahead of flop clock pins over the sign-off's clock slew limit
(commit 02fdf21), and the top's clock gates get a buffer per cluster in
place of the tree builder's trees (commit f00fe4a).

Clock gate trees at the top
---------------------------

``make top-place`` (5 threads) on the eleventh slice's final views placed the
top again; the clock stage was then run on copies of that placement, with a
print of each group's mean arrival ahead of the balance (slow corner,
placement parasitics).

With the tree builder's trees for the gate taps' nets (flow of commit
84127db), the gates' clock pins came to 241.0 to 431.6 ps, and 15 of them got a
relay for over 90 ps of slew, although most of those gates lay within 30 um
of their row point. The registers behind the latest gates set the balance
target 76.8 ps above the slices' own mean arrival (499.6 ps):

.. code-block:: text

   u_link_ingress/u_drs_load_gate.u_icg            512 mean 576.4  CLK 431.6 GCLK 469.6 at 180 11
   u_relay_rows_3_4/slot[1].u_answer_low_gate.u_icg 256 mean 567.0  CLK 412.1 GCLK 446.5 at 154 226
   u_relay_rows_3_4/slot[0].u_answer_high_gate.u_icg 256 mean 566.6 CLK 412.9 GCLK 446.6 at 156 227
   clock_tap_3_buffer                              1121 mean 447.6  (ungated registers)
   slices                                          pin 250.4 + latency 249.2

Each gate tap now drives one BUFx12f for each cluster of up to four gates
within 20 um, at the cluster's centre, and that buffer drives its gates. A
split gate is first moved to the centre of the registers it keeps. The
tree builder had moved ``u_link_ingress/u_drs_load_gate``'s gate from the
row 3 point (158.5, 248.7 um) to (180.3, 10.5 um), beside its registers at
the south edge, after its buffer had been placed at the row point (208.4 ps
of slew at its clock pin on that trial). On the same placement:

.. code-block:: text

   gate clock pins 259.5 to 321.0 ps, none over 90 ps of slew
   u_relay_rows_1_2/u_line_word_gate.u_icg         315 mean 507.0  CLK 315.1 GCLK 344.3
   clock: pass 1, target 507.0 ps, slices 499.6 ps, 82 buffers added
   clock: pass 2, target 507.7 ps, slices 497.7 ps, 0 buffers added
   top registers: min 475.3 ps, max 564.9 ps
   slice clock pins: min 248.2 ps, max 248.7 ps, spread 0.5 ps, 0 delay buffers on each leaf

With the slice's latest flop at 307.5 ps, its registers reach about
556 ps, against 645 ps on the fifteenth top.

The twelfth slice: clock relays in the ECO
------------------------------------------

The eleventh slice's first route (its ``5_2_route.odb``, flow of commit
7530673) went through the ECO stage of commit 02fdf21 and on to its final
views, ``make SLICE=build/hmb_slice_r THREADS=10 slice-final`` in a folder
of its own. At the ECO's start, with every corner loaded, eight flop clock
pins on three clock nets read over 60 ps of slew; the next worst read
46.7 ps. Each net got one relay:

.. code-block:: text

   eco: 1 flop clock pins of clknet_leaf_28_u_ingress/g_slot[0].g_beat[1].beat_clk over 60.0 ps of slew (worst 98.7 ps), relay at 71.084 101.657
   eco: 1 flop clock pins of clknet_leaf_29_u_ingress/g_slot[1].g_beat[1].beat_clk over 60.0 ps of slew (worst 136.5 ps), relay at 69.869 102.737
   eco: 6 flop clock pins of clknet_3_1_0_u_pending_table/g_entry[20].entry_clk over 60.0 ps of slew (worst 127.6 ps), relay at 64.779 59.919
   eco: 3 clock relays
   eco: 1214 cells changed flavour, 3 cells new or resized

The three new cells took the slice through the ECO route on the ECO's
guides: 54 minutes at 10 threads to 0 violations, peak 13.9 GB. On the new
route's parasitics setup read +11.6 ps, and 27 threshold swaps took it to
+22.4 ps:

.. code-block:: text

   stage 6_final
   setup wns 22.4 ps, tns 0.0 ps
   cells 42135, cell area 6280.8 um2, macro area 1170.4 um2, core 13686.8 um2
   utilization 54.4%
   core_clk registers 7407 mean 249.6 min 228.8 max 306.5
   ring_clk registers 59 mean 59.4 min 58.2 max 60.0

Own checks on its final database:

.. code-block:: text

   PASS hold buffers hmb_slice: 4.99% of cell area (3042 buffers, 0 of them from the ECO, 310.5 of 6228.0 um2), limit under 8%
   PASS vt mix hmb_slice: SLVT 18.2% of 40324 cells (LVT 23.0%, RVT 58.8%), limit 25%
   PASS slice utilization: 54.4% (cells 6280.8 um2, macros 1170.4 um2, core 13686.8 um2), target 54% +/- 1.0 points
   SCAN PASS: 8 chains, 1189 cycles

(the last from ``make scan-slice`` with ``SCAN_SLICE_NETLIST`` set to the
final database; chains of 933 and 932 flops).

A whole ``signoff run signoff/hmb_slice.toml --record`` at ``-j 4`` on a
checkout of commit f00fe4a failed only the clocks check's pending item:
nothing failed under the row for the clock slew miss any more, so the row
was removed (commit b0278c9). That run left lock out (not applicable, since
that checkout had no lock beside it).
With the row removed, the same whole run at ``-j 4`` on a checkout of
commit b0278c9, beside the lock:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  routing      6 of 6 items passed, 446 s
   PASS  electrical   19 of 19 items passed, 727 s
   PASS  slack        36 of 36 items passed, 730 s
   PASS  ir           2 of 2 items passed, 831 s
   PASS  clocks       16 of 16 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1234 s
   SIGNOFF PASS hmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +22.4 ps at SS, hold +12.0 ps at FF, worst flop clock
slew 43.4 ps at TT (``u_pending_table/g_entry[29].entry_line_addr[39]``),
core_clk skew 71.8 ps, port register skew 26.6 ps, drop 0.60% of VDD,
330,913 um of wire, 0 router violations, 45.8 mW. ``runs/signoff.csv``
holds them. This build is the one that the README's slice figures come
from.

.. image:: pictures/slice_final_12.png
   :width: 240

The sixteenth top
-----------------

The top was placed, clock-treed and routed on the eleventh slice's final
views (the slice of the run record "Eleventh slice and fifteenth top"),
since the twelfth slice was routed at the same time. ``make`` was held to
those views by giving it the eleventh slice's stage keys and marking their
stamps old (``-o``), so that the slice stages were not run again. Once the
twelfth slice had passed its sign-off, ``build/hmb_slice`` was pointed at
it, and the top's ECO, ECO route, swap and final stages, its GDS and its
sign-off read the twelfth slice's views and GDS. The two slices differ only
inside: the same LEF abstract, three clock relays and threshold swaps.

Clock stage (flow of commit f00fe4a, 5 threads), as on the trial above:

.. code-block:: text

   clock: row 1, 74 registers and 1 clock gates
   clock: row 2, 2906 registers and 30 clock gates
   clock: row 3, 1121 registers and 26 clock gates
   clock: row 4, 692 registers and 5 clock gates
   clock: clock_gates_2 drives 12 clock gate buffers
   clock: clock_gates_3 drives 9 clock gate buffers
   clock: pass 1, target 507.0 ps, slices 499.6 ps, 82 buffers added
   clock: trim, target 507.7 ps, 37 groups given a BUFx2, slices 497.7 ps before and 497.7 ps after
   top registers: min 475.3 ps, max 564.9 ps
   slice clock pins: min 248.2 ps, max 248.7 ps, spread 0.5 ps, 0 delay buffers on each leaf
   clock: ring groups after the balance from 547.3 to 574.2 ps

The clock stage's repair inserted 13,032 hold buffers (12,515 endpoints).
Global route: 0 overflow, setup -11.1 ps on one endpoint (the core reset
into ``u_slice_7/core_rst_n`` through a BUFx2 at 244 ps of slew), 96,323
cells, 15,278.7 um2. Detailed route (12 threads): 57 minutes, 14
violations left after its last pass, peak 33.8 GB.

ECO on the routed top's extracted parasitics, with the twelfth slice's
views:

.. code-block:: text

   ss setup wns -66.7 ps, hold wns -24.6 ps
   ff setup wns 160.1 ps, hold wns -23.5 ps
   [INFO RSZ-0034] Found 365 slew violations.
   [INFO RSZ-0038] Inserted 414 buffers in 339 nets.
   [INFO RSZ-0046] Found 915 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1134 hold buffers.
   eco: hold round 1, 0 endpoints below 3 ps, 0 buffers, 0 left ()
   ss setup wns 21.3 ps, hold wns 3.2 ps
   ff setup wns 221.1 ps, hold wns 3.0 ps
   eco: 1624 cells new, resized or moved, 1548 more cells, 1520 nets cleared

ECO route on the ECO's guides: passes 0 to 4 in 51 minutes (34,830; 6,893;
5,365; 243; 32 violations), peak 33.6 GB. The 32 left after its last pass
are 11 Lef58EolKeepOut, 2 Lef58SpacingEndOfLine, 2 metal spacing, 3 shorts
and 14 rechecks. On its parasitics setup read -37.6 ps at SS and hold
-10.2 ps at FF, with 26 slew and capacitance violators. The swap stage:

.. code-block:: text

   eco swap: setup round 1, 6 paths under 10 ps, 8 cells to L
   eco swap: hold round 1, 12 paths under 2 ps, 3 cells to R
   eco swap: slew, 10 drivers to L
   ss setup wns -637.5 ps, hold wns 4.9 ps
   ff setup wns -399.8 ps, hold wns -10.2 ps
   eco swap: 21 cells swapped in the routed database

The figures after the swaps are read in the session whose parasitics the
swaps changed; the swaps were written to a fresh copy of the ECO route's
database, and the setup after them is sign-off's figure below. Why the
session read -637.5 ps was not traced.

Own checks on the final database:

.. code-block:: text

   PASS hold buffers hmb_top: 6.83% of cell area (14166 buffers, 0 of them from the ECO, 1032.7 of 15116.6 um2), limit under 8%
   PASS vt mix hmb_top: SLVT 0.0% of 88305 cells (LVT 34.3%, RVT 65.7%), limit 25%
   PASS channels: 6 between slice rows, 9.96 to 10.04 um, widest between u_slice_7 and u_slice_5, limit 12 um

The 14,166 hold buffers are the clock stage's 13,032 and the 1,134 that the
ECO's ``repair_timing`` inserted. The check's "from the ECO" counts only the
buffers of the ECO's own hold round (``eco_hold_``), which inserted none
here. So after the ECO of a newly laid-out top of this RTL the hold-buffer
share is 6.83% of cell area, under the limit of 8%.

.. image:: pictures/top_final_16.png
   :width: 240

Sign-off of the sixteenth top
-----------------------------

``signoff run signoff/hmb_top.toml --record`` whole at ``-j 8`` (with
``build/hmb_slice`` on the twelfth slice), 50 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2485 s
   OPEN  slack        27 of 30 items passed, 759 s
   OPEN  electrical   7 of 13 items passed, 757 s
   OPEN  lvs          6 of 7 items passed, 807 s
   OPEN  drc          3 of 5 items passed, 2834 s
   OPEN  routing      3 of 10 items passed, 2952 s
   OPEN  size         1 of 2 items passed, 21 s
   FAIL  clocks       16 of 17 items passed, 2224 s
           fail pending/port_skew/*: nothing fails under the pending row hmb_top:clocks:port_skew/*: remove the row
   SIGNOFF FAIL hmb_top (not signed off): 22 passed; failed: clocks; open: size, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every clock item passes: flop clock slew 29.3 ps at TT (was 66.1 ps on the
eleventh top), port register skew 38.1 ps at SS for ``core_clk`` (was
50.9 ps with a pending row), ``ring_clk`` 11.4 ps. The drop passes on both
rails (1.15% VDD, 1.21% VSS against 1.5%). The open items, each under a
pending row:

.. code-block:: text

   fail setup/func/SS: -0.023738 ns (at least 0), m2s_rwd_ready to u_link_egress/u_rwd_port.g_late.u_out_gate.u_icg/ENA; 1 of 49393 endpoints miss
   fail hold/func/FF: -0.010221 ns (at least 0), u_relay_rows_1_2/lane_data_n[182]$_DFF_P_/QN to u_relay_rows_1_2/line_word_n[164]$_DFF_P_/SI; 3 of 49442 endpoints miss
   fail slew/func/SS: 24 pins over; worst output57706/A 0.3994 ns (at most 0.25), output57725/A 0.3827 ns (at most 0.25)
   fail rule/M4.W.3: 257 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (54.68, 174.94) in hmb_top, ...
   fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (165.33, 384.69) in hmb_top, (165.33, 385.33) in hmb_top
   fail shorts: 3 shorts: u_link_egress/net55917 to u_link_egress/net55928 on M2, u_relay_rows_1_2/_09110_ to u_relay_rows_1_2/net72869 on M2, u_link_egress/net55918 to u_link_egress/net55928 on M3
   fail cells: 49421 cells (at most 48000), buffers and ties aside; 32000 planned

The setup miss is the input ``m2s_rwd_ready``, whose 450 ps of input delay
count from the clock's arrival at a port register (490.4 ps, at
``u_bisnp/held_south[0]`` in this report), into the enable of a clock gate
whose clock pin the gate buffer and two delay cells reach at about 278 ps
after the edge. With the gate buffers the
gates' clock pins come earlier than the tree builder's trees and relays
brought them, and a gate enable from a port keeps less time; this was
read from the report, and no other build was timed for it. The slew pins are the
inputs of the ``ring_out`` output buffers (output57706 drives
``ring_out_addr[7]``), as on the thirteenth top. The routing check
counts 18 router violations. Its figures: setup -23.7 ps, hold -10.2 ps,
mean ``core_clk`` arrival 509.0 ps at SS, clock skew 101.4 ps, 2,092,204 um
of wire, 15,116.6 um2 of cells, 417.9 mW. The port skew row was removed
from ``signoff/pending`` and the other top rows were given this build's
figures. The same whole run again, with that ``signoff/pending``, 48
minutes:

.. code-block:: text

   OPEN  slack        27 of 30 items passed, 1013 s
   OPEN  electrical   7 of 13 items passed, 1011 s
   OPEN  lvs          6 of 7 items passed, 810 s
   OPEN  routing      3 of 10 items passed, 2699 s
   OPEN  drc          3 of 5 items passed, 2832 s
   OPEN  size         1 of 2 items passed, 20 s
   SIGNOFF OPEN hmb_top (not signed off): 23 passed; open: size, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures.

Own checks on both levels
-------------------------

``make own-checks`` on the sign-off netlists and parasitics of the twelfth
slice and the sixteenth top (port budget lines shortened here; the IR sum
adds the two sign-off drops per rail):

.. code-block:: text

   FAIL flat setup SS: WNS -30.8 ps, TNS -123.4 ps (limit 0)
   FAIL flat hold SS: WNS -15.6 ps, TNS -148.6 ps (limit 0)
   PASS insertion delay SS: core_clk 559.8 ps at u_relay_rows_3_4/response_word_n[239]$_DFF_P_/CLK (limit 590.0 ps)
   FAIL skew SS: core_clk 128.9 ps, spread of late clock arrivals over 81892 flops, u_slice_7/u_pending_table/g_entry[29].entry_line[2]$_DFF_P_/CLK to u_relay_rows_3_4/response_word_n[239]$_DFF_P_/CLK (limit 100.0 ps)
   PASS skew SS: ring_clk 47.9 ps, spread of late clock arrivals over 525 flops (limit 100.0 ps)
   FAIL port budget SS: inputs of all eight positions, top's part 532.3 to 698.5 ps (at most 300.0 ps); outputs 461.7 to 614.4 ps (at most 220.0 ps)
   FAIL port budget SS: u_slice_7 ring_clk inputs 2970.6 ps, outputs 3096.6 ps (at most 2600.0 ps)
   PASS flat setup FF: WNS 165.5 ps, TNS 0.0 ps (limit 0)
   FAIL flat hold FF: WNS -10.2 ps, TNS -103.7 ps (limit 0)
   PASS insertion delay FF: core_clk 364.5 ps at u_slice_2/u_ingress/g_slot[0].g_beat[0].byte_enable[7]$_DFF_P_/CLK (limit 590.0 ps)
   PASS skew FF: core_clk 79.0 ps (limit 100.0 ps)
   PASS skew FF: ring_clk 26.9 ps (limit 100.0 ps)
   FAIL port budget FF: outputs of u_slice_1 to u_slice_6, top's part -16.2 to 6.3 ps (hold budget at least 10.0 ps)
   PASS h-tree spread SS: 12.6 ps over 8 slice clock pins, u_slice_7/core_clk 223.6 ps to u_slice_2/core_clk 236.2 ps, limit 15 ps
   PASS h-tree spread FF: 10.2 ps over 8 slice clock pins, u_slice_7/core_clk 158.1 ps to u_slice_2/core_clk 168.3 ps, limit 15 ps
   PASS hold buffers hmb_top: 6.83% of cell area (14166 buffers, 0 of them from the ECO, 1032.7 of 15116.6 um2), limit under 8%
   PASS hold buffers hmb_slice: 4.99% of cell area (3042 buffers, 0 of them from the ECO, 310.5 of 6228.0 um2), limit under 8%
   PASS vt mix hmb_top: SLVT 0.0% of 88305 cells (LVT 34.3%, RVT 65.7%), limit 25%
   PASS vt mix hmb_slice: SLVT 18.2% of 40324 cells (LVT 23.0%, RVT 58.8%), limit 25%
   PASS slice utilization: 54.4% (cells 6280.8 um2, macros 1170.4 um2, core 13686.8 um2), target 54% +/- 1.0 points
   PASS channels: 6 between slice rows, 9.96 to 10.04 um, widest between u_slice_7 and u_slice_5, limit 12 um
   PASS ir sum: worst 1.74%, VDD 1.74% (top 1.15 + slice 0.60), VSS 1.66% (top 1.21 + slice 0.45), limit 2.5% per rail
   PASS xcheck: 0 unknown control outputs in 400 cycles after reset (limit 0), 48 fabric responses, 32 MemRd, 16 RwD, 2 BIRsp, 2 ring words

Against the thirteenth top: insertion delay 571.1 to 559.8 ps at SS,
``core_clk`` skew 144.4 to 128.9 ps at SS and 103.8 to 79.0 ps at FF,
H-tree spread 20.0 to 12.6 ps. The SS skew's late end is the register that
the clock stage relayed for 98.8 ps of slew; its early end is in slice 7.
