Seventeenth top: the port stages' selects and the size check
============================================================

The top of the RTL of commit 50b27a4, laid out from synthesis on the flow of
commit f00fe4a with the twelfth slice's views from the start, and signed
off. The slice did not change; its sign-off was run again beside this top.

The size check before the change
--------------------------------

``signoff run signoff/hmb_top.toml --only size`` on the synthesized top of
commit e0b3bc5 (the sixteenth top's ``1_synth.v``):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 28 s
           fail cells: 49421 cells (at most 48000), buffers and ties aside; 32000 planned

The table of requests at the device in ``hmb_link_ingress`` (576 bits,
commit e0b3bc5) takes 600 registers and about 1,750 other cells in the top's
synthesis. Each bit there already maps to two gates and a flop, and a flop
of the kit has only a QN output, so a table of that content has little
left to give. The unit count of the same synthesis showed where the top's
cells went instead (logic cells, buffers and ties aside):

.. code-block:: text

   hmb_link_egress          6,745   2,032 registers   1,228 inverters
   hmb_fab_egress           5,339   1,598 registers   1,065 inverters
   hmb_link_ingress         3,992   1,735 registers     100 inverters
   relay 1-2 / relay 3-4   14,706 / 14,827

In the RwD port's stage, each of its 630 bits took about six gates: an
inverter at the input, a NOR2 and an AO21 for the inverted arriving word,
two inverters on the skid registers' QN and a three-way select. The
cause is polarity: the skid registers held the word inverted, so the port
register's select needed their QN inverted again, and the two sources were
selected by one register and its complement.

The change (commit 50b27a4)
---------------------------

In ``hmb_output_stage`` with late readies (the RwD port and the fabric
response port), each 64-bit copy of the word select became a pair of
registers, one per source; the skid registers hold the word as it comes
and the port register holds it inverted, taking the skid registers' QN
directly; the port register's source is one of three one-hot selects.
Nineteen registers more, the same behaviour on every cycle. Trials of the
top's synthesis script alone, on scratch copies:

.. code-block:: text

   RTL of e0b3bc5                                    49,421 logic cells
   skid polarity only                                48,337
   skid polarity and the select pairs (50b27a4)      44,877
   skid polarity only, ORFS's abc_speed script       52,202
   skid polarity only, ORFS's abc_area script        52,922

(the last two only to see whether another ABC script of the kit maps the
top smaller than the flow's plain ``abc -D 1000``; neither does, and the
flow was not changed). The two port stages went from
12,084 to 7,570 logic cells; the table and every other unit are as before.

Function on commit c3cfdac (RTL of 50b27a4): ``make ci-function-top`` (lock, design, bench
16 of 16 with ``bad_tags``, coverage 3 of 3, mutants 2 of 2) and ``make
bench-monitor`` (``core_reset``, ``ring``, ``ring_reset``) pass. The
mutant draw changed with the RTL: the surviving mutant of an unknown
register's read data is now number 9 (was 10); the other survivor, 20, is
the same clock gate mutant.

The size check after it, on the flow's synthesis (``make top-synth``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 34 s
   figures: synth_cells=47324 (logic_cells 44877, registers 22862)

The seventeenth top
-------------------

``make top-final`` (flow of commit f00fe4a, 5 threads; detailed routes at
12), from synthesis, on the twelfth slice's views:

.. code-block:: text

   3_place   setup +10.5 ps, 74,399 cells, 13,319.7 um2, utilization 64.8%
   clock: pass 1, target 500.7 ps, slices 500.7 ps, 68 buffers added
   clock: pass 2, target 506.7 ps, slices 498.8 ps, 9 buffers added
   clock: trim, target 506.7 ps, 41 groups given a BUFx2, slices 498.8 ps before and 498.8 ps after
   clock: ring groups after the balance from 545.8 to 575.2 ps
   slice clock pins: min 248.6 ps, max 250.0 ps, spread 1.4 ps, 0 delay buffers on each leaf
   top registers: min 462.5 ps, max 578.5 ps
   [INFO RSZ-0032] Inserted 13578 hold buffers.
   4_cts     setup +0.9 ps
   5_1_grt   setup -21.2 ps, 0 overflow, 91,700 cells, 14,980.3 um2

Floorplan to global route took 24 minutes. The global route's worst path
is the input ``m2s_req_ready`` into the M2S Req port's ready register.
Detailed route: 52 minutes, passes 0 to 4 at 31,166; 5,853; 4,677; 173; 3
violations, peak 33.4 GB. ECO on the routed top's parasitics:

.. code-block:: text

   ss setup wns -63.2 ps, hold wns -31.2 ps
   ff setup wns 146.9 ps, hold wns -50.4 ps
   [INFO RSZ-0034] Found 369 slew violations.
   [INFO RSZ-0038] Inserted 423 buffers in 329 nets.
   [INFO RSZ-0046] Found 752 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 994 hold buffers.
   eco: hold round 1, 0 endpoints below 3 ps, 0 buffers, 0 left ()
   ss setup wns 29.0 ps, hold wns 4.2 ps
   ff setup wns 245.6 ps, hold wns 3.0 ps
   eco: 1498 cells new, resized or moved, 1417 more cells, 1463 nets cleared

ECO route on the ECO's guides: 53 minutes, passes 0 to 4 at 31,675;
6,159; 4,591; 183; 1 violations, peak 33.3 GB. The one left is a short on
M3 between two nets of ``u_link_ingress`` at (155.70, 40.10) um. The swap
stage read setup -78.1 ps at SS on the new route's parasitics and swapped
29 cells (18 to LVT for setup, 11 slew drivers to LVT), to -63.2 ps in its
own session; sign-off reads -43.8 ps below.

.. image:: pictures/top_final_17.png
   :width: 240

Sign-off
--------

``signoff run signoff/hmb_slice.toml`` whole at ``-j 8`` on commit a739c8c
(the twelfth slice, unchanged): SIGNOFF PASS, 29 passed, with the same
figures as its run record ("Twelfth slice and sixteenth top"): setup
+22.4 ps, hold +12.0 ps, 330,913 um of wire, 45.8 mW.

``signoff run signoff/hmb_top.toml --record`` whole at ``-j 8`` on commit
d08efef with this build, 54 minutes:

.. code-block:: text

   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  rtl          6 of 6 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 607 s
   OPEN  lvs          6 of 7 items passed, 825 s
   OPEN  electrical   7 of 13 items passed, 850 s
   OPEN  slack        27 of 30 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  ir           2 of 2 items passed, 2366 s
   PASS  clocks       16 of 16 items passed, 2493 s
   OPEN  routing      3 of 5 items passed, 3039 s
   OPEN  drc          3 of 4 items passed, 3210 s
   SIGNOFF OPEN hmb_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The open items, each under a pending row that still carried the sixteenth
top's figures in this run:

.. code-block:: text

   fail setup/func/SS: -0.043805 ns (at least 0), m2s_req_ready to u_link_egress/u_req_port.g_near.u_skid_gate.u_icg/ENA; 6 of 49430 endpoints miss, by 0.1639 ns in all
   fail hold/func/FF: -0.007184 ns (at least 0), u_relay_rows_1_2/lane_data_n[46]$_DFF_P_/QN to u_relay_rows_1_2/line_word_n[511]$_DFF_P_/SI; 3 of 49479 endpoints miss
   fail slew/func/SS: 29 pins over; worst output58839/A 0.4076 ns (at most 0.25), output58842/A 0.3875 ns (at most 0.25)
   fail rule/M4.W.3: 281 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (54.68, 174.94) in hmb_top, ...
   fail shorts: 1 shorts: u_link_ingress/_1454_ to u_link_ingress/_2450_ on M3 at 155.709 40.113 um

The six setup misses all start at the input ``m2s_req_ready`` and end in
the M2S Req port's stage: the enables of its skid and port clock gates
(-43.8 and -22.8 ps) and its ready and preference registers. The input's
450 ps count from the clock at a port register (494.5 ps in this report),
and the pin's net then takes 350 ps to the stage: a BUFx2 that the ECO's
repair put on it drives 28.6 fF at 143 ps of slew, and the placement
buffer after it takes 115 ps. The skid gate's clock pin is at 345.2 ps,
through its gate buffer and three delay cells. This was read from the
report; no other build was timed for it.
The slew pins are the inputs of the ``scan_out`` and ``ring_out`` output
buffers (``output58839`` drives ``scan_out[4]``), a few BUFx2 that the
ECO's repair put on their long nets, and four input buffers of
``fab_req_data``; at TT 9 pins, at FF 2. M7.W.3 is gone; M4.W.3 rises from
257 to 281 markers. The figures (``runs/signoff.csv``): setup -43.8 ps,
hold -7.2 ps, 2,084,490 um of wire, 14,808.8 um2 of cells, 417.4 mW,
47,324 synthesized cells.

The pending rows were then given this build's figures (the keys unchanged),
and ``signoff run signoff/hmb_top.toml --only lvs,slack,electrical`` in a
folder of its own read the same items open under them:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 411 s
   OPEN  electrical   7 of 13 items passed, 570 s
   OPEN  slack        27 of 30 items passed, 571 s

Routing and drc were not run again after the rows' text changed.

Own checks and scan
-------------------

``make own-checks`` on the sign-off netlists and parasitics of the twelfth
slice and this top (port budget lines shortened here):

.. code-block:: text

   FAIL flat setup SS: WNS -27.5 ps, TNS -262.5 ps (limit 0)
   FAIL flat hold SS: WNS -12.9 ps, TNS -46.1 ps (limit 0)
   PASS insertion delay SS: core_clk 567.2 ps at u_reset_ctrl.u_core_reset_sync.first_stage$_DFF_P_/CLK (limit 590.0 ps)
   FAIL skew SS: core_clk 137.4 ps, spread of late clock arrivals over 81911 flops, u_slice_1/u_pending_table/g_entry[29].entry_line[2]$_DFF_P_/CLK to u_reset_ctrl.u_core_reset_sync.first_stage$_DFF_P_/CLK (limit 100.0 ps)
   PASS skew SS: ring_clk 57.1 ps (limit 100.0 ps)
   FAIL port budget SS: inputs of all eight positions, top's part 522.8 to 716.6 ps (at most 300.0 ps); outputs 458.2 to 640.3 ps (at most 220.0 ps)
   FAIL port budget SS: u_slice_7 ring_clk inputs 2950.7 ps, outputs 3095.6 ps (at most 2600.0 ps)
   PASS flat setup FF: WNS 174.7 ps, TNS 0.0 ps (limit 0)
   FAIL flat hold FF: WNS -7.2 ps, TNS -11.5 ps (limit 0)
   PASS insertion delay FF: core_clk 367.4 ps (limit 590.0 ps)
   PASS skew FF: core_clk 80.4 ps (limit 100.0 ps)
   PASS skew FF: ring_clk 30.5 ps (limit 100.0 ps)
   FAIL port budget FF: outputs of u_slice_0 to u_slice_6, top's part -30.1 to 3.1 ps (hold budget at least 10.0 ps)
   PASS h-tree spread SS: 11.3 ps over 8 slice clock pins, u_slice_1/core_clk 222.6 ps to u_slice_5/core_clk 233.9 ps, limit 15 ps
   PASS h-tree spread FF: 9.2 ps over 8 slice clock pins, limit 15 ps
   PASS hold buffers hmb_top: 7.17% of cell area (14572 buffers, 0 of them from the ECO, 1062.3 of 14808.8 um2), limit under 8%
   PASS hold buffers hmb_slice: 4.99% of cell area (3042 buffers, 0 of them from the ECO, 310.5 of 6228.0 um2), limit under 8%
   PASS vt mix hmb_top: SLVT 0.0% of 83551 cells (LVT 30.4%, RVT 69.6%), limit 25%
   PASS vt mix hmb_slice: SLVT 18.2% of 40324 cells (LVT 23.0%, RVT 58.8%), limit 25%
   PASS slice utilization: 54.4% (cells 6280.8 um2, macros 1170.4 um2, core 13686.8 um2), target 54% +/- 1.0 points
   PASS channels: 6 between slice rows, 9.96 to 10.04 um, widest between u_slice_7 and u_slice_5, limit 12 um
   PASS ir sum: worst 1.87%, VDD 1.74% (top 1.15 + slice 0.60), VSS 1.87% (top 1.42 + slice 0.45), limit 2.5% per rail
   PASS xcheck: 0 unknown control outputs in 400 cycles after reset (limit 0), 48 fabric responses, 32 MemRd, 16 RwD, 2 BIRsp, 2 ring words

The 14,572 hold buffers are the clock stage's 13,578 and the ECO's 994
(its ``repair_timing``; its own ``eco_hold_`` round inserted none). The SS
skew's late end is now the first stage of the core reset synchronizer
(567.2 ps), its early end in slice 1; on the sixteenth top it was a relay
register at 559.8 ps. Against the sixteenth top: insertion delay 559.8 to
567.2 ps at SS, ``core_clk`` skew 128.9 to 137.4 ps at SS and 79.0 to
80.4 ps at FF, H-tree spread 12.6 to 11.3 ps, hold buffers 6.83% to 7.17%,
flat setup at SS -30.8 to -27.5 ps.

``make scan-top`` with ``SCAN_SLICE_NETLIST`` and ``SCAN_TOP_NETLIST`` set
to the two final databases (the die: this top with the twelfth slice in all
eight positions):

.. code-block:: text

   chain 0 length 10312: 256 bits back after 10312 cycles
   chain 7 length 10303: 265 bits back after 10303 cycles
   SCAN PASS: 8 chains, 10568 cycles

Not run on this build: ``make handoff``, and ``make signoff`` from a clean
checkout.
