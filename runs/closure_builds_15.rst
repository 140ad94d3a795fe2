Eleventh slice and fifteenth top
================================

These are the first layouts of the RTL of commit e0b3bc5, in which S2M
responses are judged at their transfer against a table of the requests at
the device and the ring stop keeps its answer through a core reset. Both
levels started from an empty build folder on a new machine.

Tenth slice and fourteenth top
------------------------------

The first layouts of that RTL, the tenth slice and the fourteenth top, ran
on a machine that was replaced before they were recorded; their databases
and logs are gone, and the figures here are those read from them while
they ran.

* The tenth slice's ECO inserted five slew buffers ahead of its incremental
  global route. The output net of one of them,
  ``u_egress/eco_slew_net_413131``, got no guides, and the detailed router
  left it without any wire while it reported 0 violations. Sign-off found
  it open (routing and lvs), without parasitics, and with 338.5 ps of slew
  at the buffer's input. Commit e282c29 gives the ECO route a fresh global
  route and makes it stop on a net left without wires.
* Routed again with that change, the tenth slice read setup -47.5 ps
  (TNS -315.8 ps) at SS in its final stage: the ECO round's threshold swaps
  had been timed on the first route, and its full second route moved the
  paths. Commit 4fb6154 makes the swaps again on the second route's
  parasitics (``flow/common/swaps.tcl``, shared by both ECO scripts).
* The fourteenth top, built on the tenth slice's first final views: 51,868
  cells out of synthesis (49,421 logic cells against the size limit of
  48,000). Its clock stage put the slice pins at 328.4 to 329.2 ps with two
  delay buffers on each leaf, and the registers of ``clock_tap_2_buffer``
  (2,905) at 552.5 to 630.8 ps, over the insertion delay limit of 590 ps.
  Global route gave setup +3.7 ps; the detailed route ran 65 minutes to 21
  violations at a peak of 33.7 GB; the ECO took SS setup from -41.2 to
  +20.9 ps and FF hold from -37.9 to +3.0 ps with 2,400 hold buffers from
  ``repair_timing`` and none of its own (``eco_hold_``). Its ECO route had
  not finished when the machine went.

The eleventh slice's first route and its ECO routes
---------------------------------------------------

``make THREADS=10`` through global route, then ``THREADS=14`` for the
detailed route and after, from an empty build folder (flow of commit
54d5587). Global route ended with 0 overflow and setup -14.7 ps; the
detailed route reached 0 violations. The ECO round on its parasitics:

.. code-block:: text

   setup wns -29.8 ps, tns -1289.9 ps
   eco: u_egress/_1217_/B over the slew limit, buffer at 77.627 91.944
   eco: u_write_merge/wire9050/A over the slew limit, buffer at 62.402 115.966
   eco: u_egress/s2t_dat_data[92]$_DFF_P_/D over the slew limit, buffer at 75.23 85.745
   eco: u_egress/_1330_/B over the slew limit, buffer at 63.479 92.619
   eco: u_egress/_1323_/B over the slew limit, buffer at 63.452 100.161
   eco: setup round 1, 258 paths under 20 ps, 870 cells swapped
   ...
   eco: 1081 cells changed flavour, 5 cells new or resized

The five pins read 267.1 to 308.1 ps on the first route. Their nets already
read 227.2 to 297.3 ps on the global route's estimate at the end of the
global-route stage: setup repair there removes buffers (26 on this build)
and hold repair loads nets (296 hold buffers) after the stage's only slew
repair.

The five buffers took the slice through a second detailed route, on a
fresh global route (commit e282c29). The new route reproduced the tenth
slice's setup of -47.5 ps (TNS -315.8 ps), and the ECO route's new swaps
(commit 4fb6154) brought it to +16.2 ps:

.. code-block:: text

   stage 5_3_eco_routed
   setup wns -47.5 ps, tns -315.8 ps
   eco_route: setup round 1, 58 paths under 20 ps, 110 cells swapped
   eco_route: setup round 2, 8 paths under 20 ps, 29 cells swapped
   eco_route: setup round 3, 5 paths under 20 ps, 15 cells swapped
   eco_route: setup round 4, 2 paths under 20 ps, 3 cells swapped
   eco_route: slew round 1, 24 drivers swapped
   eco_route: slew round 2, 10 drivers swapped
   eco_route: hold round 1, 0 cells swapped
   eco_route: 180 cells swapped in the routed database
   stage 5_3_eco
   setup wns 16.2 ps, tns 0.0 ps

The new route was worse than the first in other ways, and no swap could
mend them. ``signoff run signoff/hmb_slice.toml --record`` whole at
``-j 4``:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 633 s
           fail slew/func/SS: 30 pins over; worst u_ingress/g_slot[1].g_beat[0].u_beat_gate.u_icg/ENA 0.5775 ns (at most 0.25)
   FAIL  slack        32 of 36 items passed, 635 s
           fail hold/func/FF: -0.019142 ns (at least 0), u_pending_table/g_entry[35].entry_line_addr[16]$_DFF_P_/QN to
           u_pending_table/g_entry[27].entry_line_addr[3]$_DFF_P_/SI; 2 of 15674 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1033 s
           fail slew/func/TT: 162.07 ps (at most 60), u_ingress/g_slot[1].g_beat[1].data[208]$_DFF_P_/CLK; 8 of 7466 pins over
   SIGNOFF FAIL hmb_slice (not signed off): 25 passed; failed: slack, clocks, electrical

The worst slew pin's net (fanout 2, driven by an AND3x1 SL) read 201.4 ps
on the first route and 577.5 ps on the second. The flop clock pin over the
limit hangs on a leaf buffer of the tree behind ``g_slot[1].g_beat[1]``'s
clock gate whose output slew is 17.1 ps at TT; the wire to the pin adds
48.3 ps and 160.6 ps of slew there. The driver is already SL, so the clock
slew swaps passed it by. The tenth slice's first ECO route, on the ECO's
incremental guides, had shown the same clock slew miss (130.2 ps at TT on 8
clock pins of ``u_ingress``'s data registers).

The fifteenth top to global route
---------------------------------

``make top-groute`` (flow of commit 54d5587, 5 threads) on the final views
of the eleventh slice's first route and fresh-route ECO above, whose
``core_clk`` flops read 228.0 to 316.0 ps, mean 250.9 ps, at SS. Synthesis
gave the same 49,421 logic cells as the fourteenth top. Rows 1 to 4 took 58,
2,950, 1,096 and 689 registers and 1, 30, 28 and 3 clock gates; four clock
gates were split, among them ``u_link_ingress/u_drs_load_gate`` with 1,024
registers over 68 x 364 um.

.. code-block:: text

   clock: pass 1, target 576.0 ps, slices 501.6 ps, 125 buffers added
   clock: pass 2, target 579.9 ps, slices 579.9 ps, 5 buffers added
   clock: trim, target 579.9 ps, 52 groups given a BUFx2, slices 579.9 ps before and 579.9 ps after
   slice clock pins: min 328.7 ps, max 329.4 ps, spread 0.7 ps, 2 delay buffers on each leaf
   top registers: min 557.2 ps, max 611.5 ps
   insertion delay: top registers 611.5 ps, slice registers about 580.3 ps (pin and view)

The balance takes every group and the slices to the latest group's mean
arrival. On the thirteenth top that was the slices' own (about 523 ps); here
a clock gate group's was 576.0 ps in the first pass, 74.4 ps above the
slices', so every slice pin was delayed by two stages to 329 ps. With the
slice's latest flop at 316.0 ps, the slices' registers reach about 645 ps,
and the top's latest, in ``clock_tap_3_buffer``'s 1,096 registers, 611.5 ps,
both over the insertion delay limit of 590 ps. This top would fail that
limit as built.

A trial of the clock stage on a placement of the same netlist (the placed
slice's views with their ``core_clk`` pin capacitance set to 1 fF, since
the placed slice has no clock tree behind that pin, and a slice latency of
249.5 ps) named the group: ``u_link_ingress/u_drs_load_gate``'s 512
registers at 574.7 ps, then the relay 3-4 response word gate's at 566.1 ps
and relay gates of 256 to 288 registers at 553.9 to 563.1 ps. Along the
DRS load gate's clock, at SS on placement parasitics after the balance:

.. code-block:: text

   clock_row_3_buffer            177.9 ps (output)
   clock_gate_tap_3_buffer       235.7 ps
   tree builder, 2 levels        289.6, 336.2 ps (the second drives 17 clock gates)
   relay before the balance      398.8 ps (a clock pin over 90 ps of slew)
   relay after the balance       448.9 ps (over 45 ps)
   gate CLK and GCLK             453.1, 486.9 ps
   its registers                 594.2 ps mean

So the clock gates' own trees, from the row point through the tree that the
tree builder makes for each row's clock gates and the relays on its long
wires, set the latency that the slices are balanced to. No change for it
was tried on this build. Global route then gave 0 overflow and setup
+6.8 ps, with 13,582 hold buffers from the clock stage's repair. The top
went no further, since its slice was laid out again (below).

.. code-block:: text

   PASS hold buffers hmb_top: 6.58% of cell area (13582 buffers, 0 of them from the ECO, 990.1 of 15058.4 um2), limit under 8%

That is the own hold-buffer check on this top's global-route database,
ahead of any ECO; the share after the ECO is not measured.

The same ECO on its own guides
------------------------------

Commit 17f42ed inserts the ECO's slew buffers once its incremental global
route has started, so that this route gives their nets guides, and lets the
ECO route follow the guides saved in the database instead of a fresh global
route. The ECO stage ran again on the same first route at ``THREADS=12``:
the same five buffers and 1,081 swaps, then a detailed route of 49 minutes
to 0 violations, and

.. code-block:: text

   stage 5_3_eco_routed
   setup wns 13.1 ps, tns 0.0 ps
   eco_route: setup round 1, 3 paths under 20 ps, 23 cells swapped
   eco_route: setup round 2, 2 paths under 20 ps, 18 cells swapped
   eco_route: slew round 1, 2 drivers swapped
   eco_route: hold round 1, 0 cells swapped
   eco_route: 43 cells swapped in the routed database
   stage 5_3_eco
   setup wns 21.8 ps, tns 0.0 ps

with no pin over the slew limit at the ECO route's end, and hold +10.6 ps at
FF in the final stage.

The eleventh slice with a last slew repair at global route
----------------------------------------------------------

The global-route stage repairs slew once, ahead of setup and hold repair.
It now repairs slew again on the final netlist (``repair_design
-slew_margin 20`` after hold repair), which on the same clock-tree database
found 113 nets over its target, resized 4 cells and inserted 22 buffers;
setup at global route went from -14.7 to -3.4 ps. This build ran from the
global-route stage on, at ``THREADS=14``: a detailed route of 52 minutes to
0 violations, then an ECO round with no pin over the slew limit, so no new
cell and no second route:

.. code-block:: text

   setup wns -31.6 ps, tns -1103.4 ps
   eco: setup round 1, 229 paths under 20 ps, 935 cells swapped
   eco: setup round 2, 56 paths under 20 ps, 194 cells swapped
   eco: setup round 3, 15 paths under 20 ps, 69 cells swapped
   eco: setup round 4, 5 paths under 20 ps, 17 cells swapped
   eco: slew round 1, 4 drivers swapped
   eco: 1214 cells changed flavour, 0 cells new or resized
   setup wns 17.5 ps, tns 0.0 ps

The final stage reads setup +17.5 ps at SS and hold +10.6 ps at FF; the
``core_clk`` flops sit at 228.7 to 307.5 ps, mean 249.2 ps, at SS. Own
checks on its final database:

.. code-block:: text

   PASS hold buffers hmb_slice: 4.99% of cell area (3042 buffers, 0 of them from the ECO, 310.5 of 6227.7 um2), limit under 8%
   PASS vt mix hmb_slice: SLVT 18.2% of 40321 cells (LVT 23.0%, RVT 58.8%), limit 25%
   PASS slice utilization: 54.4% (cells 6280.5 um2, macros 1170.4 um2, core 13686.8 um2), target 54% +/- 1.0 points

``signoff run signoff/hmb_slice.toml --record`` whole at ``-j 8``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 128 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  drc          3 of 3 items passed, 520 s
           note: the deck ran on 36 of the die's 154 windows; --seed draws others
   FAIL  clocks       14 of 16 items passed, 560 s
           fail slew/func/TT: 130.03 ps (at most 60), u_ingress/g_slot[1].g_beat[1].data[208]$_DFF_P_/CLK; 8 of 7466 pins over
           fail slew/shift/TT: 130.03 ps (at most 60), u_ingress/g_slot[1].g_beat[1].data[208]$_DFF_P_/CLK; 8 of 7466 pins over
   PASS  ir           2 of 2 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 643 s
   SIGNOFF FAIL hmb_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +17.5 ps, hold +10.6 ps, drop 0.59% of VDD,
331,082 um of wire, 31,219 synthesized cells. The same sign-off run on the
build of the section before, at ``-j 3``, failed only the same clocks items
(128.87 ps on the same pins), with electrical and slack passing. The scan
shift simulation through the eight chains of the final database (933 and
932 flops) passes (``make scan-slice`` with ``SCAN_SLICE_NETLIST`` set to
it). This build is the one that the README's slice figures come from, from
the flow of the commit that carries this record.

.. image:: pictures/slice_final_11.png
   :width: 240

Clock slew at eight flops
-------------------------

Every finish of this RTL fails one sign-off clock item: eight flop clock
pins of ``u_ingress``'s ``g_slot[1].g_beat[1]`` data registers over 60 ps
at TT (130.2 ps on the tenth slice, 162.1 ps after the fresh-route ECO
route, 128.9 ps after the ECO route on the ECO's guides). The pins hang on
``clkbuf_leaf_29`` of the tree behind that beat's clock gate, a BUFx8 SL
with six loads. On the last build, which was routed once, the worst of them
read 130.0 ps at TT on the ECO's database and the first route's
parasitics, with 38.5 ps of wire delay from a buffer whose own output slew
is 20.0 ps: the miss comes with the first route and the clock stage's
placement of that leaf, not with a second route. The ECO's clock slew swaps
pass it by, since the driver is already SL. A relay for clock pins far
from their leaf buffer, as the top's clock stage has, is the mend in view;
it needs the slice's clock stage run again and was not tried.
