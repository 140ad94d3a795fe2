Ninth slice and thirteenth top
==============================

These builds started from an empty build folder on a new machine, with
``make`` stage by stage at ``THREADS=10`` for the slice and the top's own
thread counts (5, and 12 for detailed routing). The slice was built from
the flow of commit e880b54, the top from that of commit 344f593 on the
ninth slice's final views.

Slice ECO without a second route
--------------------------------

On the eighth build ``repair_timing -sequence vt_swap`` upsized five cells
at the end of its run, and that alone cost a second detailed route of 85
minutes. The ECO now does its own setup repair: every R or L cell on a path
under the 20 ps margin takes the next faster flavour, in up to four rounds.
A swap keeps the cell's footprint and wires, so the slice goes on from its
first route.

.. code-block:: text

   setup wns -31.8 ps, tns -1312.7 ps
   eco: setup round 1, 318 paths under 20 ps, 1052 cells swapped
   eco: setup round 2, 44 paths under 20 ps, 125 cells swapped
   eco: setup round 3, 7 paths under 20 ps, 51 cells swapped
   eco: setup round 4, 2 paths under 20 ps, 10 cells swapped
   eco: 1233 cells changed flavour, 0 cells new or resized
   setup wns 20.4 ps, tns 0.0 ps

Six of the ninth slice's clock gates are ``ICGx1_ASAP7_75t_L``, and the scan
shift simulation had only the R gate's model, so it stopped on them. The
ECO changed no clock gate (a comparison of the routed database before and
after it), and the stage that gave them the L flavour was not traced. The testbench's clock gate file now has the L and SL
gates as well (commit 961acd3), and the shift through the eight chains of
933 and 932 flops passes.

.. list-table::
   :header-rows: 1

   * - figure
     - eighth slice
     - ninth slice
   * - detailed route
     - 0 violations after 12 passes, 1 h 18 min
     - 0 violations after 12 passes, 1 h 1 min
   * - second route after the ECO
     - 1 h 25 min (5 upsized cells)
     - none
   * - setup at SS (sign-off)
     - +11.7 ps
     - +20.4 ps
   * - hold at FF (sign-off)
     - +12.9 ps
     - +8.4 ps
   * - drop, VDD (sign-off)
     - 0.59%
     - 0.59%
   * - SLVT, hold buffers, utilization (own checks)
     - 17.9%, 5.17%, 53.6%
     - 17.8%, 5.17%, 53.6%
   * - ``core_clk`` flops, routed, SS
     - 228.7 to 301.3 ps, mean 248.2 ps
     - 224.7 to 300.0 ps, mean 247.4 ps
   * - ``ring_clk`` flops, routed, SS
     - not recorded
     - 59.0 to 61.0 ps, mean 60.2 ps

The whole ``signoff run signoff/hmb_slice.toml --record`` at ``-j 6``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 155 s
   PASS  drc          3 of 3 items passed, 754 s
           note: the deck ran on 36 of the die's 154 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 792 s
   SIGNOFF PASS hmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``u_ingress/select_slot[1]`` to
``u_write_merge/first_line[1]`` (+20.4 ps), and the worst hold path at FF is
a scan hop in the pending table, ``g_entry[17].entry_write`` to
``filling[28]/SI`` (+8.4 ps).

.. image:: pictures/slice_final_9.png
   :width: 240

Top changes
-----------

* ``ring_clk`` balance in the clock stage (commit b6982ba). The top's ring
  registers far from their buffers get their relay before the balance, and
  then each slice's ``ring_clk`` pin, taken with the slice's ring latency
  from its views (60.2 ps at SS), and each net of the top's ring registers
  is delayed with BUFx4 stages and a BUFx2 trim until its mean meets the
  latest group's. On this top's placement the group means went from 398.1
  to 557.8 ps before to 551.0 to 584.1 ps after.
* A threshold-swap stage after the ECO route (``flow/hmb_top/eco_swap.tcl``,
  commit 344f593). It reads the re-routed top with extracted parasitics at
  SS and FF and swaps R and L flavours only (setup, hold and slew), which
  keeps every wire. Fill and GDS follow from its database.

The thirteenth top to the ECO
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - thirteenth build
     - twelfth build
   * - clock tree
     - slices 275.1 to 276.8 ps at the pins, top registers 469.2 to
       588.0 ps, 12,923 hold buffers, setup +1.9 ps
     - slices 275.0 to 275.8 ps, top registers 473.3 to 573.5 ps, 13,272
       hold buffers, setup +3.3 ps
   * - global route
     - overflow 0, setup +8.6 ps
     - overflow 0, setup -28.1 ps
   * - detailed route, passes 0 to 4 at 12 threads
     - 32,349; 6,534; 4,967; 273; 7 violations, 47 min, peak 32.8 GB
     - 31,621; 6,238; 4,999; 209; 13 violations, 53 min
   * - ECO on extracted parasitics, SS setup
     - -66.8 -> +20.4 ps
     - -38.3 -> +21.3 ps
   * - ECO, FF hold
     - -41.6 -> +3.0 ps
     - -23.4 -> +3.0 ps
   * - ECO, slew and capacitance misses
     - 140 -> 0
     - 123 -> 0
   * - ECO, cells
     - 1,507 new, resized or moved, 1,425 more
     - 1,212 and 1,142

Before the ECO, the worst slew pins of the routed top were the enables of
the split clock gates in the DRS load path and the line word paths of both
relays (up to 464.8 ps), all repaired by the ECO's ``repair_design``.

H-tree leaves
-------------

The twelfth top's H-tree spread (15.2 ps at SS against 15 ps) came from the
east slices, whose clock pins were 7.6 to 9.0 ps later than the west ones in
every row. The wires of this top's first route show why. Each row had one
leaf buffer at the spine's centre driving both slice pins, about 50 um each
way, and the router put the west half of every leaf net on M4 and the east
half on M2:

.. code-block:: text

   clock_leaf_1 at 153.41 528.93: W M4 49.9 um, E M2 49.6 um
   clock_leaf_2 at 153.41 385.02: W M4 50.5 um, E M2 49.1 um
   clock_leaf_3 at 153.41 240.84: W M4 50.5 um, E M2 47.9 um
   clock_leaf_4 at 153.41  96.93: W M4 49.9 um, E M2 49.6 um

The global router kept these nets on M2 to M4 even with a rule four times
as wide on M2 to M5 (trial on this top's clock-tree database), while the
row nets, whose loads are the leaf and tap buffers, route on M6 and M7. The
plan has one leaf per slice, ending in the slice's pin, and the clock stage
now builds it so: a BUFx4f leaf 3 um from each slice pin, driven by the
row point, so that the 50 um legs belong to the row net. Three trials of
the clock stage and global route on this top's placement decided its form:

.. list-table::
   :header-rows: 1

   * - clock stage
     - slice pins
     - top registers
     - hold buffers
   * - one leaf a row (this build)
     - 275.1 to 276.8 ps
     - 469.2 to 588.0 ps
     - 12,923
   * - a BUFx16f leaf a slice
     - 290.2 to 292.0 ps
     - 499.2 to 617.1 ps
     - not read
   * - the same, with the 45 ps relay pass ahead of the balance
     - 320.4 to 321.4 ps
     - 532.9 to 621.0 ps
     - not read
   * - a BUFx4f leaf a slice
     - 282.0 to 283.6 ps
     - 499.2 to 587.4 ps
     - 13,089

In the last form the global route puts both legs of every row net on M6,
and each leaf's net is a stub of 2 to 3 um on M2 and M4, with 0 overflow
and setup -4.5 ps at global route. The latest top register (587.4 ps) lies
in row 1's tap group, where the relay pass after the balance buffered relay
1-2's ``carried_be_n[40]`` (86.5 ps of slew); which register it is was not
read. The
change is committed with this record; the thirteenth top was built without
it.

The thirteenth top, ECO route, swaps and sign-off
-------------------------------------------------

The ECO's route started afresh on the repaired guides at 12 threads and ran
passes 0 to 4 in about an hour (32,937; 6,320; 5,049; 218; 1), leaving one
violation, a short between VDD and ``u_relay_rows_1_2/net57592`` on M3 at
(135.45, 370.42) um. The swap stage then read the re-routed top:

.. code-block:: text

   ss setup wns -20.5 ps, hold wns -19.5 ps
   ff setup wns 201.8 ps, hold wns -20.0 ps
   slew and capacitance violators: 13
   eco swap: setup round 1, 2 paths under 10 ps, 13 cells to L
   eco swap: hold round 1, 17 paths under 2 ps, 13 cells to R
   eco swap: hold round 2, 10 paths under 2 ps, 5 cells to R
   eco swap: hold round 3, 7 paths under 2 ps, 3 cells to R
   eco swap: slew, 8 drivers to L
   ss setup wns 6.4 ps, hold wns -3.1 ps
   ff setup wns 210.3 ps, hold wns -13.5 ps
   slew and capacitance violators: 12

A comparison of the databases before and after it shows that 23 of its 42
swaps were clock buffers, among them the four leaves' delay buffers and
tree buffers below the register taps: a path's pins run on through the
launching clock tree, and the swap loops walked all of them. Commit 4591162
ends the walk at the startpoint, in this stage and in the slice's ECO,
whose setup loop walked the same pins; on the ninth slice none of the
1,227 cells that changed flavour was a clock cell.

``signoff run signoff/hmb_top.toml --record`` whole at ``-j 12``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 655 s
           fail slew/func/SS: 12 pins over; worst output59630/A 0.3411 ns (at most 0.25), output59594/A 0.3364 ns
   OPEN  slack        23 of 30 items passed, 664 s
           fail setup/func/SS: -0.011811 ns (at least 0), m2s_birsp_ready to
           u_bisnp/u_port.g_near.u_skid_gate.u_icg/ENA; 1 of 48192 endpoints miss
           fail hold/func/FF: -0.013547 ns (at least 0), u_relay_rows_3_4/response_select[1]$_SDFF_PN0_/QN to
           u_relay_rows_3_4/slot[3].answer_high[186]$_DFF_P_/SI; 3 of 48241 endpoints miss
   FAIL  lvs          5 of 7 items passed, 845 s
           fail gds/wires: 29 wires, vias or pins of the database are missing from the GDS: on M2 at
           190.374 12.573 um, on M2 at 200.634 50.373 um, ... and 24 more
           fail shorts: 1 shorts: VDD to u_relay_rows_1_2/net57592
   FAIL  ir           2 of 3 items passed, 953 s
           fail pending/*: nothing fails under the pending row hmb_top:ir:*: remove the row
   OPEN  routing      3 of 21 items passed, 2793 s
           fail rules/Corner_Spacing/M3: 5163 ...
           fail rules/Min_Area/M2: 13731 ...
   SIGNOFF FAIL hmb_top (not signed off): 22 passed; failed: ir, lvs, clocks; open: routing, drc,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop is now within 1.5% on both rails, so the ir check fails only
on its stale pending row, which is removed with this record. The five named
places of the new ``gds/wires`` failure lie in SDFHx1 R flops that the swap
stage did not touch (``u_bisnp/snoop_addr[11]`` and ``[17]``,
``u_bisnp/snoop_bitag[8]``, ``u_link_egress``'s ``out_word_n[397]`` and
``u_link_ingress``'s ``drs_port_data[323]``). The cause was not found on
this build; the twelfth build had no such item.

The drc check fails on rules that passed on the twelfth build, most of them
inside standard cells of the spine (V1.M2.EN.2 at ``u_relay_rows_3_4``'s
``slot[1].answer_high[159]`` flop, an OA21, a NOR2 and a hold buffer
around (154, 227) um), on the same 391 of 1,953 windows:

.. code-block:: text

   OPEN  drc          2 of 9 items passed, 2103 s
           fail rule/M2.S.6: 786 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 3918 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/M4.W.3: 281 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           fail rule/V1.M2.EN.2: 50468 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/V1.S.3: 3 of 'Min. corner-to-corner spacing between two V1 instances ...'
   FAIL  clocks       15 of 16 items passed, 2181 s
           fail port_skew/func/SS/core_clk: 0.068682 ns (at most 0.05), u_bisnp/snoop_addr[45]$_DFFE_PP_/CLK
           at 0.4029, mean 0.4716; 116 of 2508 port registers over

These markers come from the swap stage. It wrote the database that it had
extracted, and extraction re-encodes every wire: a comparison of its
database with the ECO route's found all 90,265 routed nets with a different
wire. The routing check agrees (corner spacing 888 times on M2, 5,163 on M3
and 2,997 on M4, where the router had left one violation). Commit 189e15f
makes the swaps again on a fresh copy of the routed database, as the
slice's ECO does. The port register skew was not read further; the swap
stage's 23 clock buffer swaps are one candidate.

Own checks on signoff's netlists and parasitics of both levels:

.. code-block:: text

   FAIL flat setup SS: WNS -12.1 ps, TNS -23.7 ps (limit 0)
   FAIL flat hold SS: WNS -9.9 ps, TNS -28.5 ps (limit 0)
   PASS insertion delay SS: core_clk 571.1 ps at u_relay_rows_1_2/carried_be_n[40]$_DFF_P_/CLK (limit 590.0 ps)
   FAIL skew SS: core_clk 144.4 ps, spread of late clock arrivals over 81292 flops,
        u_relay_rows_3_4/snoop_addr[42]$_DFF_P_/CLK to u_relay_rows_1_2/carried_be_n[40]$_DFF_P_/CLK (limit 100.0 ps)
   PASS skew SS: ring_clk 85.3 ps, spread of late clock arrivals over 525 flops (limit 100.0 ps)
   PASS flat setup FF: WNS 191.6 ps, TNS 0.0 ps (limit 0)
   FAIL flat hold FF: WNS -13.5 ps, TNS -34.8 ps (limit 0)
   FAIL skew FF: core_clk 103.8 ps (limit 100.0 ps)
   PASS skew FF: ring_clk 43.2 ps (limit 100.0 ps)
   FAIL h-tree spread SS: 20.0 ps over 8 slice clock pins, u_slice_6/core_clk 245.5 ps to u_slice_3/core_clk 265.6 ps, limit 15 ps
   FAIL h-tree spread FF: 17.8 ps over 8 slice clock pins, u_slice_6/core_clk 168.7 ps to u_slice_3/core_clk 186.5 ps, limit 15 ps
   PASS hold buffers hmb_top: 6.94% of cell area (13940 buffers, 1016.2 of 14645.7 um2), limit under 8%
   PASS vt mix hmb_top: SLVT 0.0% of 85479 cells (LVT 32.6%, RVT 67.4%), limit 25%
   PASS channels: 6 between slice rows, 9.96 to 10.04 um, widest between u_slice_7 and u_slice_5, limit 12 um
   PASS xcheck: 0 unknown control outputs in 400 cycles after reset (limit 0)

The slice pins at SS read 250.6, 258.1, 256.9, 265.6, 252.9, 262.3, 245.5
and 256.1 ps for slices 0 to 7: every east slice is 7.5 to 10.6 ps later
than the west slice of its row, as the leaf nets' M2 and M4 halves predict.
The latest register of the die, relay 1-2's ``carried_be_n[40]``, is the
one that the relay pass after the balance buffered (86.5 ps of slew in the
clock stage); with the earliest, relay 3-4's ``snoop_addr[42]``, it sets the
``core_clk`` skew.

Per-position port budgets at SS (top's part, against 300 ps in and 220 ps
out):

.. list-table::
   :header-rows: 1

   * - slice
     - inputs, ps
     - outputs, ps
   * - 0
     - 732.9
     - 590.1
   * - 1
     - 700.6
     - 686.7
   * - 2
     - 583.9
     - 495.5
   * - 3
     - 577.6
     - 461.8
   * - 4
     - 497.2
     - 451.7
   * - 5
     - 504.4
     - 471.4
   * - 6
     - 638.4
     - 613.0
   * - 7
     - 649.6
     - 645.6

.. image:: pictures/top_final_13.png
   :width: 240

.. list-table:: Twelfth and thirteenth top
   :header-rows: 1

   * - figure
     - twelfth top, eighth slice
     - thirteenth top, ninth slice
   * - setup at SS (sign-off)
     - -6.4 ps, 1 endpoint
     - -11.8 ps, 1 endpoint
   * - hold at FF (sign-off)
     - -19.4 ps, 4 endpoints
     - -13.5 ps, 3 endpoints (scan hops in relay 3-4)
   * - slew pins at SS
     - 19, worst 347.6 ps
     - 12, worst 341.1 ps (``ring_out`` output buffers)
   * - router leftovers after the ECO route
     - 11
     - 1 (VDD short on M3)
   * - top drop, VDD and VSS (sign-off)
     - 1.15%, 1.5001%
     - 1.15%, 1.21% (pass)
   * - ``core_clk`` skew, SS and FF
     - 98.3, 91.5 ps
     - 144.4, 103.8 ps
   * - ``ring_clk`` skew, SS and FF
     - 150.2, 75.8 ps
     - 85.3, 43.2 ps (pass)
   * - insertion delay, SS
     - 553.5 ps
     - 571.1 ps
   * - H-tree spread, SS and FF
     - 15.2, 14.8 ps
     - 20.0, 17.8 ps
   * - flat setup and hold at SS
     - -30.5, -21.9 ps
     - -12.1, -9.9 ps
   * - flat hold at FF
     - -19.4 ps
     - -13.5 ps
   * - hold buffers
     - 6.98%
     - 6.94%
   * - drc rules failing (391 windows)
     - 2
     - 7, and 29 shapes missing from the GDS

Routing on from a routed database
---------------------------------

The router can be run pass by pass (``detailed_route -single_step_dr``,
then ``drt::step_dr`` with each pass's size, offset, costs, rip-up mode and
guide flag, then ``drt::step_end``). Read from the router's own table, its
default passes 0 to 4 are a full rip-up on guides at size 7 (offsets 0, -2,
-5), then rip-up around violations (offsets 0, -1) with a marker cost of
32. Below 100 violations a rip-up-around-violations pass works only on the
tiles that hold them (its "guides tiles" flow), and that flow is where the
top's router stopped with its C++ error on the tenth build; the slice uses
it without trouble. Two trials of continuing from a written database, with
a first pass that takes the existing wires (rip-up mode INCR):

* On a scratch top to global route (placed slice views, 698 violations
  after pass 4), the INCR pass stopped at 40% on
  ``[ERROR DRT-1231] Pin u_relay_rows_1_2/response_word_n\[78\]$_DFF_P_/SE
  does not have access point``. On this build's ECO-routed top it stopped on
  two more scan enable pins; clearing the named pin's net and starting again
  was stopped after the first round.
* On the ninth slice with 200 buffers added, the INCR pass at 4 threads
  stood at 1,516 violations after 80% and about 20 minutes, no faster than
  a fresh route, and was stopped.

So the ECO stage keeps its full route, and the last violation of each
route stays open.

Not run on this build: the scan shift of the die (``make scan-top`` was
started after commit 4591162 had changed the slice's ECO script, so make
ran the slice's ECO, finish and final views again and the top's floorplan
before it was stopped; the slice's sign-off and this record's figures are
from the first ECO, whose result differed in 6 of 1,233 swaps), the flat
analyses per corner for the hand-off, and ``make signoff`` from a clean
checkout.

The swap stage again, on a fresh copy
-------------------------------------

With commits 189e15f and e896f04 the swap stage ran again on the thirteenth
top's ECO-routed database, by hand (``flow/hmb_top/eco_swap.tcl``, then
``final.tcl`` and the GDS as ``flow/hmb_top/top.mk`` runs them), on the
slice views that the interrupted ``make scan-top`` had written again. It
now keeps to the data paths, and so makes 17 swaps instead of 42, none of
them a clock buffer; no hold path had an L cell left to slow. Its database
has the same wire as the ECO route on all 90,265 routed nets.

.. code-block:: text

   eco swap: setup round 1, 2 paths under 10 ps, 9 cells to L
   eco swap: hold round 1, 9 paths under 2 ps, 0 cells to R
   eco swap: slew, 8 drivers to L
   ss setup wns 6.4 ps, hold wns -19.5 ps
   ff setup wns 210.3 ps, hold wns -20.0 ps
   eco swap: 17 cells swapped in the routed database

``signoff run signoff/hmb_top.toml --only routing,drc,lvs,slack,electrical,clocks``
on it, with its own output folder:

.. code-block:: text

   FAIL  lvs          6 of 8 items passed, 681 s
           fail pending/gds/*: nothing fails under the pending row hmb_top:lvs:gds/*: remove the row
           fail shorts: 1 shorts: VDD to u_relay_rows_1_2/net57592
   OPEN  slack        23 of 30 items passed, 684 s
           fail setup/func/SS: -0.00938 ns (at least 0), m2s_birsp_ready to u_bisnp/u_port.g_near.u_skid_gate.u_icg/ENA
           fail hold/func/FF: -0.020013 ns (at least 0), u_relay_rows_3_4/response_select[1]$_SDFF_PN0_/QN to
           u_relay_rows_3_4/slot[3].answer_high[186]$_DFF_P_/SI; 5 of 48241 endpoints miss
   OPEN  drc          3 of 4 items passed, 1938 s
           fail rule/M4.W.3: 281 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           at (54.68, 174.94) in hmb_top, ...
   OPEN  clocks       15 of 16 items passed, 2125 s
           fail port_skew/func/SS/core_clk: 0.050908 ns (at most 0.05), u_link_egress/u_rwd_port.g_late.out_word_n[439]
           at 0.4206, mean 0.4715; 24 of 2508 port registers over
   OPEN  routing      3 of 5 items passed, 2612 s
           fail rules/Short/M3: 1 : VDD and u_relay_rows_1_2/net57592 at 135.448 370.440 um
   SIGNOFF FAIL hmb_top (not signed off): 0 passed; failed: lvs; open: routing, drc, slack, clocks,
   electrical; not run: lock, design, bench, ...

The GDS now holds every shape of the database, and the drc check is back to
the one rule of the twelfth build, M4.W.3, whose first places lie inside
slice 4's outline. The port register skew falls from 68.7 to 50.9 ps
without the clock buffer swaps. Hold at FF is back at -20.0 ps on the
relay 3-4 scan hops, which the first swap run had eased only by slowing
clock buffers. The own checks were not run again on this database.
