Top GDS and first whole sign-off
================================

The top of the run record "Top clock tree", section "Sparse rail vias and
the first routed top", went from its second detailed-routing pass (110,011
router violations) through the finish stage and GDS, and then through
``signoff run --record`` whole at ``-j 12``. It is the top's first whole
run. The flow is that of commit b776404 (floorplan to global route of
commit eed970a), on the fifth slice build's routed views, and the
configuration that of commit 591b336. The run shows every problem of the
dirty top at once, as intended.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it found
   * - lock, size, bench, design, placement, coverage, grid, mutants,
       macros, power, parasitics, corners
     - pass
     -
   * - gatesim
     - fail, 0 of 24
     - the slice's RTL, its model in the top's gate-level runs, starts at
       random values, and the ingress slot assertion fired at the first
       edge, before reset
   * - structure
     - fail, 3 of 6
     - 9 lockup latches, 10 constant opcode outputs and 4 unread BISnp
       opcode inputs not listed
   * - crossings
     - fail, 1 of 2
     - 339 crossings with no entry (ring stop, reset controller, register
       block, scan chains through the slices)
   * - equiv
     - fail, 5 of 6
     - the slices' ``scan_in`` pins (8) are rewired by scan stitching
   * - rtl
     - fail, 4 of 6
     - 1,153 of 22,138 registers' next states differ from the RTL, and 16
       macro inputs (the slices' reset pins among them)
   * - ir
     - fail
     - VDD 2.09%, VSS 2.97% against the top's 1.5%, worst at slices 6 and 4
   * - electrical
     - fail, 1 of 13
     - 6,428 pins over the slew limit at SS (worst 1.5 ns), 5 over the
       capacitance limit (81.0 fF against 46.1 fF); the worst lie in relay
       3-4, ``u_bisnp`` and the buffers to slice 7
   * - slack
     - fail, 17 of 30
     - setup -652.6 ps at SS (1,505 endpoints), hold -63.9 ps at SS and
       -186.1 ps at FF (3,217 endpoints)
   * - lvs
     - fail, 6 of 7
     - 2,850 shorts, VDD to VSS among them, from the router's remaining
       violations
   * - clocks
     - fail, 14 of 16
     - one clock pin at 93.7 ps at TT against 60 ps (``u_ring_stop``
       acknowledge register, ``ring_clk``)
   * - sdc, constrained
     - pass
     -
   * - routing
     - fail, 3 of 39
     - the router's remaining violations, cut shorts on V2 to V5 (1,012 on
       V2) among them
   * - levels
     - fail
     - the slice's report predates the ingress assertion change of commit
       73c3453
   * - drc
     - fail, 3 of 25
     - on 391 of the 1,953 windows: 2,531 M4 horizontal spacing, 1,460 M4
       vertical spacing and 1,444 M4 bend markers among 22 failing rules,
       in the spine

The verdict line of the run:

.. code-block:: text

   SIGNOFF FAIL hmb_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings,
   routing, ir, drc, lvs, slack, clocks, electrical, levels

The worst setup path is the one that the global route already showed:
``u_relay_rows_3_4/lane_data_n[511]`` to ``u_slice_7/t2s_dat_data[255]``,
which climbs 100 um north and comes back through three buffers. The worst
slew misses and the worst setup paths sit on relay 3-4's lanes, where the
router's violations are densest too. The hold misses at FF are on the
reset and ring paths into the slices (``u_reset_ctrl.ring_reset_n`` to
``u_slice_4/ring_rst_n``), which the top has not repaired on extracted
parasitics.

Two of the failures were not the layout's. The ingress assertion now waits
for the first reset (commit 73c3453), and ``--only gatesim`` then passed 24
of 24 on the same netlists. The configuration now lists the top's allowed
latches, constant outputs and unread inputs and its crossings, each with its
reason, and ``--only structure,crossings`` passed 7 of 7 and 9 of 9. The
equivalence miss stays: ``[[inserted]]`` takes only ports of the netlist, and
the slices' scan inputs are macro pins.

Flat timing on extracted parasitics
-----------------------------------

``make own-flat-SS own-flat-FF`` read sign-off's netlists and extracted
SPEF of both levels, each slice instance with ``read_spef -path``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - setup WNS
     - -736.3 ps (TNS -109,703.5 ps)
     - -134.1 ps (TNS -227.4 ps)
     - 0
   * - hold WNS
     - -128.6 ps (TNS -11,815.6 ps)
     - -234.7 ps (TNS -44,973.5 ps)
     - 0
   * - insertion delay, latest flop
     - 626.8 ps (``u_reset_ctrl`` core reset synchronizer)
     - 423.9 ps
     - 590 ps
   * - skew over all flops, ``core_clk``
     - 199.8 ps
     - 149.8 ps
     - 100 ps
   * - skew, ``ring_clk``
     - 404.5 ps
     - 345.4 ps
     - 100 ps

The other own checks on the routed top: the H-tree reaches the eight slice
pins within 15.7 ps at SS and 15.1 ps at FF (limit 15 ps; 1.1 ps on
placement parasitics), hold buffers take 1.02% of the top's cell area, no
top cell is SLVT, and the channels between slice rows are 9.96 to 10.04 um.

The IR sum of both levels (``make own-ir``) is 2.82% on VDD (top 2.09 plus
slice 0.73) and 3.63% on VSS (2.96 plus 0.67), against 2.5% per rail.

The four-state simulation of the routed netlists (``make own-xcheck``,
Icarus) saw no unknown control output in 400 cycles after reset, and the
die's scan shift simulation on the finished databases (``scan_shift.sh``
with both ``6_final.odb``) brought every bit back through all eight chains
of 10,227 to 10,236 flops.

These are the first flat figures on extracted parasitics, from a top that
still has 110,011 router violations, so they describe this database and not
a clean route. The insertion delay is 160 ps lower than the estimate on
placement parasitics (787.0 ps), because the routed H-tree is faster than
the platform's clock-wire estimate.

Top on the sixth slice
----------------------

The top of the run record "Spine congestion", section "Top on the sixth
slice", routed to 0 violations (flow of commit e5a2af9, floorplan to global
route of commit 1c7cdb8, the sixth slice build's routed views). Its finish
stage and GDS merge ran, and then ``signoff run --record`` whole at ``-j 8``.
The machine stopped before that run ended, and its reports went with the
machine's build folder. What the run had printed by then:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it found
   * - lock, size, design, structure, bench, grid, placement, crossings,
       coverage, macros, parasitics, corners, power, mutants
     - pass
     -
   * - gatesim
     - pass, 24 of 24
     - failed on the first routed top before the ingress assertion change
   * - equiv
     - fail
     - only because the open row for the slices' scan inputs had nothing
       left to cover: the stitching of commit 3e64eb4 leaves those pins on
       their RTL nets, so the row goes
   * - timing, rtl, drc, lvs, routing, ir, electrical, clocks, sdc,
       constrained, levels
     - not ended
     - the machine stopped first

``make own-flat-SS`` read that run's netlists and SPEF with those of the
sixth slice's whole run:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - target
   * - hold WNS
     - -46.7 ps (TNS -466.2 ps), fail
     - 0
   * - insertion delay, latest flop
     - 543.7 ps, pass
     - 590 ps
   * - skew over 81,301 flops, ``core_clk``
     - 97.7 ps, pass
     - 100 ps
   * - skew, ``ring_clk``
     - 118.2 ps, fail (``u_slice_7/u_ring_stop/word_data[12]`` to
       ``u_reset_ctrl.u_ring_reset_sync.rst_n``)
     - 100 ps

The setup line of that run was not read before the machine stopped, and
``make own-flat-FF`` and the other own checks had not ended. The clean route
brought insertion delay from 626.8 to 543.7 ps and the ``core_clk`` skew from
199.8 to 97.7 ps, against the first routed top. The hold miss and the
``ring_clk`` skew have no repair stage on the top yet: the top's flow has
no ECO on extracted parasitics.

The RTL has changed since this build (run record "Top rtl check: registers
that synthesis folded away"), and so has the slice's hold margin; the next
top is built on both.

Top on the seventh slice, frozen RTL
------------------------------------

The eighth top build: the frozen RTL and the flow of commit 4e9492c, on the
seventh slice build's routed views (run record "Slice outline and RTL
freeze"). Floorplan to global route took 15 minutes (684 units of overflow,
659 of them on M6 at the west ring pins; -174.9 ps at global route on a scan
hop). The detailed route reached 0 violations after 55 passes (30,559;
6,517; 5,189; 474; 212; then a tail of 3 from pass 31 to 54) in 1 h 12 min
at 12 threads, peak 32.9 GB, 2,063,728 um of wire and 968,491 vias. The
finish stage and the GDS merge followed. ``signoff run --record`` whole at
``-j 8`` took 41 minutes:

.. code-block:: text

   SIGNOFF FAIL hmb_top (not signed off): 21 passed; failed: rtl, routing, ir, drc, lvs, slack,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it found
   * - lock, size, structure, placement, crossings, bench, design,
       coverage, grid, equiv, macros, parasitics, corners, power, gatesim
       (24 of 24), mutants, exceptions, clocks, constrained, sdc, goals
     - pass
     -
   * - rtl
     - fail, 5 of 6
     - 1 of 22,154 registers differs, ``t2s_credit_snp`` (1,153 on the
       first routed top); 14 netlist registers without partner (the scan
       lockup latch and relay 1-2's DRS delay and slot registers)
   * - slack
     - fail, 19 of 30
     - setup -192.3 ps at SS on 6 endpoints, the scan hop
       ``u_slice_7/scan_out[6]`` to ``u_relay_rows_1_2/slot[3].item_low[6]``
       SI; hold -28.0 ps at FF on 2,434 endpoints (worst
       ``u_ring_stop/answer_data[13]`` to ``answer_data[12]`` SI, a scan
       hop) and -36.5 ps in shift mode; ``scan_out[5]`` -1.079 ns in shift
       mode after its lockup latch
   * - electrical
     - fail, 7 of 13
     - 218 pins over 250 ps of slew at SS, worst 414.5 ps at the scan
       enable of ``u_link_ingress/u_drs_load_gate.u_icg``
   * - ir
     - fail
     - VDD 2.13% (14.9 mV at slice 6), VSS 3.01% (21.1 mV at slice 4),
       against 1.5%
   * - routing
     - fail, 4 of 5
     - 60 shorts of VSS to port pins on M5 at the south edge (y 0.270 um)
   * - lvs
     - fail, 6 of 7
     - 2 shorts: VSS to ``m2s_req_addr[29]``, ``[30]`` and
       ``m2s_rwd_addr[17]``; VDD to ``ring_out_data[10]`` to ``[12]``
   * - drc
     - fail, 3 of 11
     - 1,922 M6 shapes wider than 640 nm, 360 V7 enclosures by M7, 44 M5 and
       60 M6 bends at the edge pins, 22 M6 and 5 V6 spacings
   * - levels
     - fail
     - the slice's whole run fails on its one slew pin

The own checks on this top, with the seventh slice's whole run:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - flat setup WNS
     - -209.1 ps (TNS -757.2 ps)
     - +14.2 ps
     - 0
   * - flat hold WNS
     - -44.0 ps (TNS -698.3 ps)
     - -28.0 ps (TNS -10,176.8 ps)
     - 0
   * - insertion delay, latest flop
     - 632.3 ps (slice 5, ``u_ingress`` byte enable)
     - 426.4 ps
     - 590 ps
   * - skew, ``core_clk``, 81,355 flops
     - 132.3 ps
     - 117.8 ps
     - 100 ps
   * - skew, ``ring_clk``, 525 flops
     - 118.8 ps
     - 38.7 ps
     - 100 ps
   * - H-tree spread at the slice pins
     - 26.3 ps (slice 0 331.2 ps, slice 5 357.4 ps)
     - 22.8 ps
     - 15 ps

Hold buffers 0.99% of the top's cell area, no SLVT cell, channels 9.96 to
10.04 um, the four-state simulation (no unknown control output in 400
cycles) and the die's scan shift through all eight chains of 10,234 flops
pass. The IR sum is 2.85% on VDD and 3.68% on VSS against 2.5%.

Against the top on the sixth slice, the route converged in half the time,
and the insertion delay and skew went up again: the H-tree reaches slice 5
26 ps after slice 0, where the clock-tree stage's placement parasitics had
them within 1.6 ps. Hold at both corners sits on scan hops and ring paths
that no stage repairs after routing. The shorts in routing are VSS against
south-edge port pins on M5 at y 0.270 um, the first rail above the edge; a
look at the finished database found no VSS or VDD special wire on M5 near
one of them (x 190 to 210 um), so their source is not read yet.

Ninth and tenth builds: pins clear of the grid, hold at both corners
--------------------------------------------------------------------

Both builds use the seventh slice build's routed views. Against the eighth
build, the flow places the top's pins only where no supply shape on their
layer reaches the die edge (a scratch floorplan had 1,850 overlaps of pins
and VSS straps, none after), runs the power grid ahead of the pins, gives
the west pins every fourth M6 track, limits the M5 to M8 via arrays to
eight rows (an M6 pad of 0.600 um against 1.536 um, where the deck allows
640 nm), repairs hold after the tree at SS and FF in one session with a
15 ps margin, and has an ECO stage after routing.

The ninth build (flow of commit e2fed2d) placed the pins at north 1,165
and south 1,349 on M5 and west 119 on M6, met setup by 7.3 ps at placement,
put the eight slice clock pins within 1.5 ps of each other (279.5 to 280.9
ps), and inserted 11,650 hold buffers after the tree (10,932 endpoints,
worst -44.6 ps before and -31.5 ps after, RSZ-0064). Global routing had no
overflow (684 on the eighth build) and setup +9.3 ps. Detailed routing
went 31,789; 6,650; 5,204; 258; 20; 6 and held a tail of 6 up to pass 18,
about 64 minutes in, when the machine stopped; no database was kept.

The tenth build ran on a new machine from an empty build folder. The slice
came out as the seventh build did (setup +19.8 ps, hold +12.3 ps at FF,
53.4%, the one slew pin at 287.51 ps), and its whole ``signoff run
--record`` was SIGNOFF OPEN again: 26 checks pass, electrical is open on
that pin. The top (flow of commit d049545 to global route) removed 713
cells without a load before stitching (82 of them flops; run record "Top
rtl check", section "The difference after scan stitching") and stitched
22,142 flops into 8 chains:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - setup +8.4 ps at SS; 77,346 cells, 13,327.5 um², 64.8% of the core
   * - H-tree and trees
     - slice pins 279.5 to 280.9 ps; target 514.4 ps against a mean of
       487.9 ps at the slices' registers; top registers 451.6 to 548.2 ps;
       103 delay buffers
   * - repair after the tree, SS and FF
     - 10,713 hold endpoints at -45.0 ps; 11,398 hold buffers, 5.72% of the
       cell area (own check on ``4_cts.odb``); -33.4 ps left (RSZ-0064);
       setup +9.2 ps; 92,319 cells, 14,811.0 um²
   * - global route
     - no overflow, setup +6.3 ps, 2,253,610 um

The hold endpoint that repair left at -33.4 ps is a scan hop between two
gated branches: ``u_relay_rows_1_2/slot[0].item_low[15]`` launches at
257.0 ps at FF and ``u_relay_rows_3_4/response_word_n[156]`` captures at
327.8 ps, with one hold buffer between them and 800.9 ps of setup slack at
SS. The ECO stage now puts a chain of BUFx2 ahead of each endpoint that
repair leaves below its margin (commit 732e350); on the clock-tree database
with placement parasitics, one round put 421 buffers ahead of 402 endpoints
and left none below 0 ps.

Detailed routing at 12 threads went 32,037; 6,353; 5,176; 232; 33 in
passes 0 to 4 and then stopped in its next pass, the first on guide tiles,
with a C++ error (``vector<bool>::_M_fill_insert``) at 25 violations, and
wrote no database. ``-droute_end_iter 5`` ran the same passes, still ran
that pass, and stopped the same way, 55 minutes in. The router now stops
after pass 4 in both the route and the ECO stage. The 33 violations left
after pass 4 are small M2 shapes on single nets: 15 rect-only, 6 spacing, 6
end-of-line keep-out, 5 shorts and 1 end-of-line spacing, in the link
egress, fabric egress and relay 3-4.

The detailed route of pass 4 (flow of commit 1bc03d9) was taken through
the finish stage and the GDS merge in a scratch folder, without the ECO
stage, and ``signoff run`` whole at ``-j 7`` read it with a copy of the
configuration whose ``odb`` and ``gds`` name that folder (no ``--record``).
It took 54 minutes beside the ECO stage:

.. code-block:: text

   SIGNOFF FAIL hmb_top (not signed off): 20 passed; failed: rtl, routing, clocks, record;
   open: ir, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it found
   * - lock, size, structure, placement, bench, crossings, design, equiv,
       coverage, grid, parasitics, corners, macros, power, gatesim (24 of
       24), exceptions, constrained, sdc, mutants, goals
     - pass
     -
   * - rtl
     - 6 of 7
     - every register and output matches; the one failed item is the
       pending row for ``t2s_credit_snp``, which had nothing left to cover
       and is removed
   * - slack
     - open, 22 of 30
     - setup -13.9 ps at SS (2 endpoints, ``u_relay_rows_1_2/line_word_n[38]``
       to the link egress RwD word), ``s2m_ndr_ready`` -25.4 ps at SS, hold
       -45.1 ps at FF on 460 endpoints and -14.5 ps at SS on 5, worst the
       scan hop from relay 1-2 slot 0 to relay 3-4's response word
   * - electrical
     - open, 7 of 13
     - 194 pins over 250 ps at SS, worst 596.3 ps at the scan enable of
       ``u_link_ingress/u_drs_load_gate.u_icg_split``; ``u_slice_6/ring_clk``
       376.0 ps at TT
   * - clocks
     - fail, 14 of 16
     - the clock pin of ``u_reset_ctrl.u_core_reset_sync.first_stage`` at
       139.3 ps of slew at TT against 60 ps, in both modes
   * - routing
     - fail, 3 of 9
     - the router's 33 violations after pass 4: 15 rect-only on M6 at
       ``clock_branch_north``, 6 M5 spacings of VSS to south-edge pins at
       y 0.305 um, 6 end-of-line keep-outs, 1 end-of-line spacing and 5
       shorts on M2 between signal nets; no short of a supply to a pin (60
       on the eighth build)
   * - lvs
     - open, 6 of 7
     - the same 5 signal shorts; no supply short (2 on the eighth build)
   * - ir
     - open
     - VDD 3.13% (21.9 mV in ``u_slice_6``), VSS 3.81% (26.6 mV in
       ``u_slice_4``), against 1.5%; 2.13% and 3.01% on the eighth build
   * - drc
     - open, 3 of 5
     - on 391 of the die's 1,953 windows: 8 M6 bends (M6.AUX.3) and 32 M6
       widths at an even multiple of the minimum (M6.W.3), all near x 154 um
       on the H-tree's M6 trunk; the M6 width over 640 nm (1,922 on the
       eighth build), V7 enclosure (360), edge-pin bends, M6 and V6 spacing
       rules no longer fail
   * - levels
     - open
     - the slice's whole run is open on its one slew pin
   * - record
     - fail, 14 of 18
     - the run was not recorded, and cell area, setup slack and the
       exception counts differ from the eighth build's recorded figures

The own checks on the same database, with the slice's whole run of this
session (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - flat setup WNS
     - -21.7 ps (TNS -61.6 ps)
     - +199.4 ps
     - 0
   * - flat hold WNS
     - -14.5 ps (TNS -55.7 ps)
     - -45.1 ps (TNS -1,933.8 ps)
     - 0
   * - insertion delay, latest flop
     - 549.1 ps (slice 3, ``u_ingress`` byte enable)
     - 378.0 ps
     - 590 ps
   * - skew, ``core_clk``, 81,273 flops
     - 117.8 ps
     - 108.2 ps
     - 100 ps
   * - skew, ``ring_clk``, 525 flops
     - 129.1 ps
     - 63.5 ps
     - 100 ps
   * - H-tree spread at the slice pins
     - 19.4 ps (slice 6 254.7 ps, slice 3 274.1 ps)
     - 17.8 ps
     - 15 ps

Hold buffers take 5.72% of the top's cell area (11,398 buffers), no cell is
SLVT, the channels are 9.96 to 10.04 um and the slice's utilization 53.4%:
these pass. The four-state simulation saw no unknown control output in 400
cycles after reset. The IR sum of both levels (``make own-ir``) is 3.86% on
VDD (top 3.13 plus slice 0.73) and 4.47% on VSS (3.81 plus 0.67), against
2.5% per rail. The die's scan shift simulation was not run on this build.

Against the eighth build, the pins no longer touch the grid: the 60 supply
shorts in routing and the 2 in LVS are gone. The rtl check passes. Insertion
delay came down from 632.3 to 549.1 ps and the ``core_clk`` skew from 132.3
to 117.8 ps at SS. Setup at SS improved from -192.3 to -13.9 ps, since the
scan hop out of a slice is no longer timed at 1 GHz in the functional mode.
Hold at FF is no better without the ECO: the 460 misses are scan hops and
ring paths of -45.1 ps at most, the figures that the ECO's repair took to
+3.0 ps before its route was stopped. The IR drop rose by about one point
on each rail when the M5 to M8 stacks went from 20 to 8 rows, so the stacks
carry a larger share of the drop than the per-cut estimate gave.

The tenth build's ECO stage (commit 1bc03d9) read the routed database and
its extracted parasitics at SS and FF:

.. code-block:: text

   before   ss setup wns -51.6 ps, hold wns -23.1 ps
            ff setup wns 195.0 ps, hold wns -45.1 ps
            slew and capacitance violators: 194
   repair   repair_design: 53 buffers in 44 nets, 13 cells resized
            repair_timing -setup: 4 endpoints, 4 cells resized
            repair_timing -hold: 1,073 endpoints, 1,310 hold buffers
            delay-buffer chains: no endpoint left below 3 ps
   after    ss setup wns 6.5 ps, hold wns 3.3 ps
            ff setup wns 224.8 ps, hold wns 3.0 ps
            slew and capacitance violators: 20
            1,380 cells new, resized or moved, at most 16.6 um; 1,321 nets cleared

It wrote ``5_3_eco_placed.odb`` and began its detailed route, which a
memory guard stopped at 2 GB free while the sign-off run shared the
machine. These figures are the flow's own timing on extracted parasitics
with estimates for the changed nets, not sign-off's.

ECO route on the tenth build, and the eleventh build
----------------------------------------------------

The ECO stage is now two stages, the repair (``eco.tcl``, writing
``5_3_eco_placed.odb``) and the route (``eco_route.tcl``), so that a
stopped router starts again from the repaired database. On the tenth
build's repaired database, the router with only the changed nets cleared
stood at 2,328,954 violations a fifth of the way into its first pass, and
was stopped. With every signal and clock wire cleared and the guides of
the incremental global route kept, it went 32,436 and 6,570 in passes 0
and 1 (the route stage: 32,037 and 6,353), and was then stopped to give
the machine to the eleventh build; it wrote no database. The tenth build
therefore has no routed ECO database and no sign-off run after its ECO.

The eleventh build (flow of commit 6f8e3a1, on the seventh slice build's
views) carries one change for each cause found in the tenth build's
sign-off run:

.. list-table::
   :header-rows: 1

   * - item in the tenth build
     - cause read in the layout and reports
     - change
   * - drc: 32 M6.W.3 and 8 M6.AUX.3; routing: 15 rect-only on M6
     - the H-tree's non-default rule doubled the M6 width to 64 nm, an
       even multiple of the minimum, which M6.W.3 forbids on pieces shorter
       than 641 nm; the short M6 jogs at the spine centre joined
       single-width pieces with a step (bend, rect-only)
     - double spacing on M6 and M7, double width on M7 only
   * - routing: 6 M5 spacings of VSS to south-edge pins at y 0.31 um
     - the pins stood one track (48 nm) from the edge of an M5 VSS strap,
       and the router's wire left the pin's end beside the strap
     - pins two tracks clear of supply shapes on the north and south edges
   * - clocks: ``u_reset_ctrl.u_core_reset_sync.first_stage`` at 139.3 ps
       of clock slew at TT
     - the flop sat beside the west reset pin, 116 um from the leaf buffer
       that the tree builder gave it (148 ps of slew at SS in the flow)
     - after the tree, every clock pin over 90 ps at SS gets a BUFx4
       half-way to its driver
   * - ir: VDD 3.13%, VSS 3.81% against 1.5%
     - see below
     - M8 pairs at half the pitch over the slices

The drop study. Sign-off's drop analysis feeds each slice's 45.5 mW into its
21 M5 supply pins per rail at the slice's middle, about 3.1 mA a pin. The
segment currents of the tenth build's run (``ir/VDD.current.csv``) show
that current running 1.24 um up the 0.12 um pin to the nearest stack from
M8 (2.45 mA, about 12 mV) and then through the eight-row stack (about 3.5
ohm, 8 mV): the drop is the pin and the stack, not the grid above. A
floorplan-stage estimate (``analyze_power_grid`` on the grid database with
the slices' power alone and the M9 straps as sources, in a scratch session;
it is not a project check) read 3.02% and 3.77% on the tenth build's grid,
against sign-off's 3.13% and 3.81% on the whole design:

.. list-table::
   :header-rows: 1

   * - M8 over the slices
     - VDD
     - VSS
     - why not taken
   * - pairs of 1.6 um every 8 um (tenth build)
     - 3.02%
     - 3.77%
     -
   * - pairs of 1.6 um every 4 um, M9 too
     - 1.56%
     - 2.29%
     - M8 straps 0.4 um apart break M8.S.8 (1 um between long straps)
   * - pairs of 0.6 um every 1.6 um
     - 1.12%
     - 1.28%
     - M8.S.8
   * - pairs of 1.0 um every 4 um over the die
     - 1.94%
     - 2.27%
     - global route of the eleventh build: 248 units of overflow on M6,
       where the stacks close tracks in the channels
   * - pairs of 1.0 um every 4 um over the slices, one pair 2 um apart
       straddling each slice's middle; 8 um in the top's own areas
     - 2.22%
     - 2.22%
     - taken
   * - the same with 0.6 um straps
     - 2.26%
     - 2.01%
     - no better on the worse rail

With M8 straps at least 1 um apart and a stack of at most eight rows under
the 640 nm M6 limit, the best place for a stack is a micron from the
slice's middle, and a pin's 3.1 mA through a stack and a micron of pin
costs about 1.5% on its own. The top's 1.5% is out of reach from the top:
it needs the slice's supply pins wider than 0.12 um (more cuts per stack
and less pin resistance), which changes the slice.

The eleventh build, stage by stage (``make TOP=build/hmb_top11``, then the
folder renamed to ``build/hmb_top`` for sign-off):

.. code-block:: text

   pins        north 1,165 (94.380 to 213.612 um), south 1,349 (84.876 to 222.924 um),
               west 119 (307.088 to 352.400 um)
   3_place     76,941 cells, setup -2.4 ps
   4_cts       six clock-gate clock pins over 90 ps at SS got a half-way buffer
               (90.0 to 141.0 ps); the core reset synchronizer's first stage lay
               21 um from its leaf buffer and needed none
               balance target 522.4 ps (tenth build 497.9 ps); 12,917 hold buffers;
               93,422 cells, setup +1.6 ps
   5_1_grt     overflow 179 (M6 152, M7 27; 0 on the tenth build), setup -46.8 ps
               (far_granted to out_word_n[226] in the link egress, 37.5 ps of skew
               against it)
   5_route     passes 0 to 4 at 12 threads: 30,504; 6,055; 4,944; 210; 7
               the 7 are one short and six end-of-line keep-outs on M2 between two
               nets of the link egress; no M6 rect-only and no M5 spacing left
   5_3_eco     before:  ss setup -104.3 ps, hold -4.8 ps; ff setup +192.1 ps,
                        hold -20.3 ps; 139 slew and capacitance misses
               repair_design 61 buffers in 42 nets, 6 resized; repair_timing
               -setup 12 resized; repair_timing -hold 1,141 hold buffers; the
               delay-buffer chains found no endpoint below 3 ps
               after:   ss setup +9.1 ps, hold +13.2 ps; ff setup +197.3 ps,
                        hold +3.0 ps; 26 slew and capacitance misses
               1,222 cells new, resized or moved, at most 10.7 um; 1,224 nets cleared

The global route was taken to detailed routing with its 179 units of
overflow, against the flow's rule: a further floorplan pass did not fit the
time left before sign-off. Its congestion report names three gcells at the west
edge beside slice 2, where the west pins on M6 meet the denser stacks of
the slice grid; where the rest lies was not read. The detailed router
closed it (7 violations after pass 4, against 33 on the tenth
build). The die's scan shift simulation (``scripts/scan_shift.sh`` on the
eleventh build's placed database with the slice's) passed: eight chains of
10,223 to 10,232 flops, every bit back after its chain's length.

The eleventh build, finished (fill, netlist, GDS merge), went through
``signoff run signoff/hmb_top.toml --record`` whole at ``-j 8`` with the
machine to itself (45 minutes), on the slice's recorded whole run of the
seventh build:

.. code-block:: text

   SIGNOFF FAIL hmb_top (not signed off): 21 passed; failed: drc; open: routing, ir, lvs,
   slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it found
   * - lock, size, structure, bench, placement, design, coverage, equiv,
       rtl, gatesim (24 of 24), crossings, grid, macros, mutants,
       parasitics, corners, power, constrained, exceptions, sdc, goals
     - pass
     -
   * - drc
     - fail, 3 of 4
     - the deck passes all 258 rules and the GDS matches the database; the
       one failed item is the pending row ``hmb_top:drc:*``, which has
       nothing left to cover and is removed; ``signoff run --only drc`` on
       the same build with the row removed passes, 3 of 3 items
   * - slack
     - open, 28 of 30
     - setup -27.0 ps at SS on 38 endpoints (TNS -398.6 ps), all from
       ``u_link_egress/u_rwd_port.g_late.far_granted`` to the RwD output
       and skid words; hold -14.2 ps at FF in shift mode on one endpoint,
       ``u_ring_stop/u_request_sync.first_stage``; every other setup, hold,
       output and pulse-width item passes, hold at FF in the functional
       mode by +1.0 ps
   * - electrical
     - open, 7 of 13
     - 19 pins over 250 ps at SS (194 on the tenth build): the eight
       slices' ``ring_clk`` pins at 284.5 to 359.8 ps, and 11 data pins up
       to 308.7 ps (the scan enable of
       ``u_link_ingress/u_drs_load_gate.u_icg_split``); no capacitance miss
   * - clocks
     - open, 14 of 16
     - two clock pins over 60 ps at TT, worst
       ``u_reset_ctrl.u_ring_reset_sync.first_stage`` at 66.1 ps; the core
       reset synchronizer is no longer among them; every port-skew item
       passes
   * - routing
     - open, 3 of 10
     - the ECO router's 14 violations after pass 4: shorts between signal
       nets (3 on M2, 1 on M3), 7 end-of-line keep-outs and 1 end-of-line
       spacing on M2 and M3, and 2 M3 spacings of VDD or VSS to a signal
       at x 157 um in the spine; no opens, no M6 rect-only, no M5 spacing
       at the edge pins
   * - lvs
     - open, 6 of 7
     - the same 4 signal shorts; no supply short, no open
   * - ir
     - open, 0 of 2
     - VDD 2.22% (15.5 mV in ``u_slice_6``), VSS 2.22% (15.5 mV in
       ``u_slice_5``), against 1.5%, as the floorplan estimate gave
   * - levels
     - open
     - the slice's whole run is open on its one slew pin
   * - record
     - not applicable
     - the run's 16 figures were written to ``runs/signoff.csv``

The own checks on this run's netlists and parasitics (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - flat setup WNS
     - -27.0 ps (TNS -403.0 ps)
     - +178.5 ps
     - 0
   * - flat hold WNS
     - -3.0 ps (TNS -4.2 ps)
     - +1.0 ps
     - 0
   * - insertion delay, latest flop
     - 587.2 ps (slice 3, ``u_ingress`` byte enable)
     - 399.2 ps
     - 590 ps
   * - skew, ``core_clk``, 81,273 flops
     - 126.4 ps
     - 110.2 ps
     - 100 ps
   * - skew, ``ring_clk``, 525 flops
     - 108.3 ps
     - 30.9 ps
     - 100 ps
   * - H-tree spread at the slice pins
     - 15.6 ps (slice 0 296.6 ps, slice 3 312.2 ps)
     - 14.0 ps
     - 15 ps

Hold buffers take 6.98% of the top's cell area (14,058 buffers), no cell is
SLVT, the channels are 9.96 to 10.04 um, the slice's utilization 53.4%,
and the four-state simulation saw no unknown control output in 400 cycles
after reset: these pass. The IR sum of both levels (``make own-ir``) is
2.95% on VDD (top 2.22 plus slice 0.73) and 2.89% on VSS (2.22 plus 0.67),
against 2.5% per rail.

Against the tenth build: drc passes (the H-tree's M6 at single width
removed every M6.W.3 and M6.AUX.3 marker), the edge pins' M5 spacings and
the M6 rect-only markers are gone, slew misses fell from 194 to 19, hold at
FF from -45.1 ps on 460 endpoints to one shift-mode endpoint at -14.2 ps,
and the top's drop from 3.13% and 3.81% to 2.22%. Setup at SS is worse
(-27.0 against -13.9 ps): the flow read +9.1 ps after its ECO repair, and
the full re-route moved the far_granted fan-out, whose launch clock comes
37 ps after its capture clocks. The insertion delay rose from 549.1 to
587.2 ps, 2.8 ps under the limit: the clock-gate relays raised the
balance target by 24.5 ps, and the H-tree's M6 pieces are now single width.
Skew at SS rose with it (117.8 to 126.4 ps); the H-tree spread fell from
19.4 to 15.6 ps.

A slice ECO was tried in a scratch folder: ``repair_design`` on the
routed slice's extracted parasitics put 2 buffers on 4 nets and left no
slew miss in the flow's terms (the one sign-off pin, 287.51 ps, read the
same there), and a full re-route of the slice was started and stopped in
its first pass to give the top's ECO route the machine. The slice was not
changed.


Twelfth top, a trial through global routing
-------------------------------------------

Three causes read in the eleventh build's sign-off were fixed and a top was
built from them through global routing (``make top-groute
TOP=build/hmb_top12``, on the seventh slice's views), to judge them before
detailed routing:

* The RwD grant register ``far_granted`` of the link egress selected every
  one of the port's 630 bits. The flow gave it eight buffers in series
  (568 ps from its QN to the last of them in the sign-off path). The output stage now keeps the select in one register copy per
  64 bits (``rtl/top/hmb_output_stage.sv``, both late-ready ports: 10
  copies in the link egress, 9 in the fabric egress); the grant register
  itself stays, for the stage's control.
* The ring_clk tree drove four slice ``ring_clk`` pins from one BUFx12 over
  about 240 um of wire (152.5 to 186.9 um from buffer to pin). The
  half-way clock buffer after the trees now covers the slices'
  ``ring_clk`` pins as well as pins named CLK.
* The balance loop adds whole BUFx4 stages to the four leaves, and on this
  build it stopped with the slices 23.9 ps under the target (511.9 ps
  against 488.0 ps): its first pass came out 4.8 ps lower than the
  eleventh's and took one stage less. A trim step now adds one BUFx2
  (27.4 ps here) to each leaf when the slices are more than half of that
  under the target. A first try with BUFx2 chains throughout, estimated at
  20 ps a stage, overshot: they added 27.4 ps each, and the target rose to
  558.5 ps.

The trial's netlist came from a first form of the RTL change, in which
synthesis merged the grant register into one of its copies; the committed
form gives the grant register a block of its own with the keep attribute,
one flop more per port, and was synthesized but not placed. It passed the
top's function checks (``signoff run signoff/hmb_top.toml --only
lock,design,bench,coverage,mutants``: 5 of 5, lines 99.66%, branches
99.25%, mutants 28 of 30 and 20 of 20; the two survivors are the two that
the testbench document describes, renumbered 10 and 20). Synthesis gives
49,370 cells against 48,244, with less cell area after the clock trees
(14,861.5 against 14,874.1 um2); the extra cells were not read.

.. code-block:: text

   4_cts       ring_clk pins at 216.9 to 788.0 ps of slew (placement estimate)
               got a half-way buffer each
               balance: pass 1 target 520.1 ps, slices 451.2 ps; pass 3 target
               511.9 ps, slices 488.0 ps; trim 517.7 ps
               top registers 462.7 to 534.7 ps (eleventh: 475.4 to 538.1 ps)
               94,044 cells, setup +4.8 ps
   5_1_grt     overflow 130 (eleventh 179), setup -0.4 ps (eleventh -46.8 ps);
               the worst path is m2s_req_ready into the clock gate of the
               request port's skid register

The ECO stage's changes were tried on the eleventh build's routed database
(scratch folder, not routed further): slew repair to 20% under the limit,
setup margin 20 ps, and the hold repair on the functional constraints
without the two hold exceptions between core_clk and ring_clk, so that it
covers the crossings as shift mode times them. Before: SS setup -104.3 ps,
FF hold -20.3 ps, 139 slew and capacitance misses. After: SS setup +20.1
ps, hold +13.2 ps; FF setup +197.3 ps, hold +3.0 ps; 8 slew and
capacitance misses (the eight slice ``ring_clk`` pins, which that database
has without their buffers); 705 hold endpoints repaired against 704, with
1,143 hold buffers; 1,554 cells new, resized or moved.

Detailed routing, the ECO route and sign-off of this trial were not run:
the machine ran the clean-checkout ``make signoff`` beside it.


Slice supply pin width, an estimate on the top's grid
-----------------------------------------------------

The top's floorplan and power grid were built again (``floorplan.tcl`` and
``pdn.tcl`` of commit 4bc339e, on the eleventh build's netlist) on a copy
of the routed slice's LEF in which each M5 supply pin was widened away from
its partner, the 0.072 um gap between VDD and VSS kept. The drop came from
the same estimate as before (``analyze_power_grid`` with the slices' 45.5
mW at the typical corner and the grid's sources, in a scratch folder; not
a project check, and it read the unchanged grid at the sign-off figure):

.. code-block:: text

   slice M5 supply pins   top drop VDD   top drop VSS
   0.120 um (as built)    2.22%          2.22%
   0.216 um               1.11%          1.12%
   0.312 um               0.93%          0.82%

0.216 and 0.312 um are widths of the kit's M5 width table (0.24 and 0.36
um, tried first, are not). A 0.216 um pin brings the top under its 1.5%
and, with the slice's 0.73% and 0.67%, the sum under 2.5%. The slice
itself was not rebuilt: its M5 straps would take 0.504 um of each 5.4 um
pitch instead of 0.312 um, and its routing, timing and own drop with them
were not measured.


make signoff from a clean checkout
----------------------------------

``make signoff THREADS=10 SIGNOFF_JOBS=8`` ran once, whole, on a clean clone
of commit d1301bc with an empty build folder (308 minutes). It rebuilt the
slice through GDS and its views under the same stage keys as the seventh
slice build, and the top under the same keys as the eleventh top build up to
the ECO route; the route and ECO route gave the same violation counts pass
for pass (30,504 ... 7; 30,696 ... 14). Results:

.. code-block:: text

   SIGNOFF OPEN hmb_slice (not signed off): 27 passed; open: electrical
   SIGNOFF OPEN hmb_top (not signed off): 23 passed; open: routing, ir, lvs,
     slack, clocks, electrical, levels
   own checks: the same figures as the eleventh build (flat SS setup -27.0 ps,
     hold -3.0 ps; core_clk skew 126.4/110.2 ps; ring_clk skew 108.3 ps at SS;
     H-tree spread 15.6 ps at SS; IR sum 2.95%/2.89%) fail; the rest pass
   scan shift: slice PASS (8 chains, 1,189 cycles), die PASS (8 chains,
     10,488 cycles); the broken-chain fault case fails as it should
   make signoff: FAIL in signoff-own (exit 2)

The top's drc passed in this run, as its stale pending row is gone. The
changes of commit 4bc339e are not in this run.

Open
----

* Setup at SS: 38 endpoints behind the link egress's RwD grant register
  (-27.0 ps); hold in shift mode at the ring stop's request synchronizer
  (-14.2 ps at FF), a crossing from core_clk to ring_clk that only shift
  mode times, where both clocks come from one source; the flow repairs
  with the functional constraints alone.
* The slices' ``ring_clk`` pins at 284.5 to 359.8 ps of slew; the flow's
  half-way buffer reaches only pins named CLK, and the nets to those pins
  were not read further.
* The router's stop on its first guide-tile pass, and the 14 violations
  that five passes of the ECO route leave (4 signal shorts).
* IR drop of the top: 2.22% against its 1.5%; the rest needs wider supply
  pins on the slice.
* ``core_clk`` skew 126.4 ps at SS and 110.2 ps at FF, ``ring_clk`` skew
  108.3 ps at SS, H-tree spread 15.6 ps at SS; insertion delay 2.8 ps under
  its limit.
* The slice's slew pin; a slice ECO with ``repair_design`` and a full
  re-route, tried but not finished.
