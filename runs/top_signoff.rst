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

Open
----

* Detailed routing of the spine: closed on the sixth slice (section "Top
  on the sixth slice").
* Repair on extracted parasitics: setup, hold, slew and capacitance of the
  routed top; the flow has no top ECO stage yet.
* IR drop of the top: 2.09% and 2.97% against its 1.5% share on the first
  routed top; not measured on the clean route.
* The equivalence item on the slices' scan inputs: closed by the stitching
  of commit 3e64eb4 on the sixth slice.
* The ``rtl`` check's 1,153 registers and 16 macro inputs: read, and the RTL
  changed (run record "Top rtl check: registers that synthesis folded
  away"); the check has not run on a top built from that RTL.
* H-tree spread 15.7 ps at SS against 15 ps on the first routed top; not
  measured on the clean route.
* Hold -46.7 ps at SS and ``ring_clk`` skew 118.2 ps in flat timing of the
  clean route; flat timing at FF not measured on it.
