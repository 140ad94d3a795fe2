Eighth slice and twelfth top
============================

These builds carry the fixes that the eleventh top's sign-off and its
clean-checkout reproduction asked for (run record "Top GDS and first whole
sign-off"). Both levels were built with ``make`` at ``THREADS=10`` from the
flow of commit 1ccb55e, the top on the eighth slice's final views.

Slice changes
-------------

* The M5 supply straps, which are the slice's supply pins, are 0.216 um wide
  instead of 0.12 um. An estimate on the top's grid had given the top's drop
  as 1.11% and 1.12% with them, against 2.22% on the eleventh build.
* The core port budgets are 300 ps in and 220 ps out with 48 fF on every
  output, the plan's estimate for a 280 um run rounded up (they were 250 ps,
  150 ps and 36 fF). ``signoff/hmb_slice.toml`` carries the same figures.
* The ECO stage buffers a pin over the slew limit half-way from its driver
  before the threshold swaps, and a slice whose ECO added or resized a cell
  is routed again in a session of its own (``flow/common/eco_route.tcl``).
* The final views write the mean, earliest and latest clock arrival of the
  slice's flops at each corner (``final/hmb_slice_ss_clock.txt``).

Two scratch runs of the new ECO on the seventh build's routed database
decided its form. A ``repair_design`` run once the incremental global router
followed the swaps stopped on a swapped net:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tag_pool/place5127/Y'
   and net 'u_tag_pool/net5127' at grid (28215, 22515): found route to 1 pins, expected 3

So the slew buffers now go in ahead of the router and the swaps, one for each
pin over the limit (three on the seventh build: ``u_write_merge/place6181/A``,
``load_slew12796/A`` and macro 2's ``wmask_in[24]``). The router then stood at
670,834 violations a third of the way through its first pass with only the
changed nets cleared, in the ECO's own session, and at 3,852 after 40% of the
pass once every wire was removed in a session of its own. The second form is
the flow's.

The eighth slice
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - eighth build
     - seventh build
   * - clock tree
     - setup -2.0 ps, 53.3%
     - setup -2.6 ps, 53.1%
   * - global route
     - setup -2.7 ps, 53.6%
     - setup -3.1 ps, 53.4%
   * - detailed route
     - 0 violations after 12 passes, 1 h 18 min
     - 0 after 7 passes, 42 min
   * - ECO
     - setup -31.8 ps before; no pin over the slew limit; 466 threshold
       swaps and 5 upsized cells (two output buffers, an OR3 and an AND4)
       from ``repair_timing``, so routed again: 0 violations after 10
       passes, 1 h 25 min
     - setup -29.0 ps before, 508 swaps, one slew pin left
   * - finished
     - setup +5.9 ps, hold +12.9 ps (flow), 53.6%, SLVT 17.1%, hold
       buffers 5.12%
     - setup +19.8 ps, hold +12.3 ps (sign-off), 53.4%
   * - ``core_clk`` flops, routed
     - 228.7 to 301.3 ps, mean 248.2 ps
     - 224.7 to 286.8 ps, mean 249.2 ps

The wider pins cost the router five more passes. The ECO's setup repair is
limited to threshold swaps, but ``repair_timing`` still upsized five cells at
its end, and those alone sent the slice through a second detailed route of
85 minutes. No pin was over the slew limit after the route, so the buffers
were not needed on this build.

The whole ``signoff run signoff/hmb_slice.toml --record`` at ``-j 6`` passed
every check but one, and that one only because the pending row of the
seventh build's slew pin no longer matched anything:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 343 s
           fail pending/slew/*: nothing fails under the pending row hmb_slice:electrical:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 713 s
   SIGNOFF FAIL hmb_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

With the row removed, the whole run at ``-j 8`` passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS hmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.011743 hold_slack_ns=0.012887 ... power_mw=45.689 ...

Setup is +11.7 ps at SS and hold +12.9 ps at FF. The slice's own drop is
0.59% on VDD and 0.45% on VSS (seventh build 0.73% and 0.67%).

.. image:: pictures/slice_final_8.png
   :width: 240

Top changes
-----------

* The balance of the top's clock takes the slice's latency from the mean of
  its flops in the views. The views' ``min_clock_tree_path`` and
  ``max_clock_tree_path`` (166.9 and 248.8 ps on the seventh slice) include
  the clock gates and the register files' taps, and their mean (207.9 ps)
  lay 41.3 ps under the flops' mean (249.2 ps). The eleventh top had
  therefore put two delay buffers on every H-tree leaf to meet its own
  registers, and the slices' flops, already the die's latest, came later
  still.
* After the balance passes, every group and the slices that sit more than
  half a BUFx2 stage under the target take one BUFx2.
* After the balance, every register clock pin over 45 ps of slew at SS on
  placement parasitics gets a half-way buffer, as pins over 90 ps did
  before it.
* The west pins keep clear of every M6 supply shape across the west slices,
  not only within 0.4 um of the edge, and the ring's outputs go south of
  ``core_clk`` with the reset and scan pins. On the twelfth trial the first
  column of global-route cells at the west edge had overflowed where pins
  on a track with a stack pad had to jog.

Trials on the twelfth trial's netlist and the seventh slice (``SLICE_VIEWS``
set to the seventh slice's final views with the new clock summary), to global
route at 5 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - clock tree
     - global route
   * - twelfth trial (commit 4bc339e)
     - slices 313.6 ps at the pins, 2 delay buffers a leaf
     - setup -0.4 ps, overflow 130
   * - pins and slice latency
     - slices 275 ps at the pins, top registers 467.8 to 550.9 ps, 12,550
       hold buffers
     - setup -12.7 ps, overflow 0
   * - with the group trim and a ring_clk balance
     - top registers 486.1 to 550.9 ps, 12,161 hold buffers
     - setup -9.4 ps, overflow 167 (M6 159, M7 8)

The ring_clk balance (delay buffers on the slices' ring_clk pins up to the
latest) left the pins 31.6 ps apart after two passes, against 30.1 ps before
it, so it was dropped. The overflow of the third trial lies at the same west
edge, at a pin whose global-route cell has no M6 capacity (capacity 0,
usage 1 at ``ring_out_data[0]``), and shows that the edge's cells are still
near their limit with these pins.

The twelfth top to global route
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - pins
     - west line 277.136 to 337.296 um, 119 pins over 939 M6 tracks
   * - clock tree
     - slices 275.0 to 275.8 ps at the pins, 1 delay buffer a leaf, slice
       registers about 524.0 ps; top registers 473.3 to 573.5 ps; 13,272
       hold buffers; setup +3.3 ps
   * - global route
     - overflow 0; setup -28.1 ps on one endpoint, ``u_link_ingress``'s
       ``s2m_drs_ready`` register to its output port through nine buffers

The latest top registers (573.5 ps) are those that the second relay pass
buffered after the balance.

The twelfth top, route and ECO
------------------------------

The first detailed route of this top was killed at 19:28, 17 minutes in, by
the kernel (``Error 137``): two scratch ECO sessions of the slice, whose
``pkill`` had matched nothing because their build folder was set in the
environment, still held 27 GB. Started again alone at 12 threads, the route
ran passes 0 to 4 in 53 min 21 s (peak 33.4 GB) and left 13 violations
(31,621; 6,238; 4,999; 209; 13), against 33 on the tenth build.

The ECO stage on extracted parasitics at SS and FF:

.. code-block:: text

   ss setup wns -38.3 ps, hold wns -11.5 ps
   ff setup wns 205.6 ps, hold wns -23.4 ps
   slew and capacitance violators: 123
   (repair)
   ss setup wns 21.3 ps, hold wns 3.6 ps
   ff setup wns 205.6 ps, hold wns 3.0 ps
   slew and capacitance violators: 0
   eco: 1212 cells new, resized or moved, 1142 more cells, 1111 nets cleared

The ECO's route started afresh on the repaired guides at 12 threads and ran
passes 0 to 4 in 1 h 15 min (32,214; 6,131; 5,226; 228; 11), leaving 11
violations, against 14 on the eleventh build: 6 end-of-line keep-outs, 1
metal spacing and 4 shorts. Three shorts are between signal nets (M3 in
relay 1-2, M2 in relay 3-4 and in the fabric egress) and one is between VSS
and a signal net on M4 in relay 3-4, at (135.25, 340.46) um. The cause of
the router's stop in its next pass was not looked into on this build.

The twelfth top in sign-off
---------------------------

``signoff run signoff/hmb_top.toml --record`` whole at ``-j 12`` on the
finished twelfth top, and the own checks on its netlists and parasitics.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 821 s
           fail slew/func/SS: 19 pins over; worst output59424/A 0.3476 ns (at most 0.25), output59416/A 0.3382 ns
   OPEN  slack        23 of 30 items passed, 825 s
           fail setup/func/SS: -0.006427 ns (at least 0), u_relay_rows_1_2/line_word_n[34]$_DFF_P_/QN to
           u_link_egress/u_rwd_port.g_late.out_word_n[631]$_DFF_P_/D; 1 of 48191 endpoints miss
           fail hold/func/FF: -0.019388 ns (at least 0), u_relay_rows_3_4/carried_data_n[199]$_DFF_P_/QN to
           u_relay_rows_3_4/late_data[192]$_DFF_P_/SI; 4 of 48240 endpoints miss
   OPEN  lvs          6 of 7 items passed, 961 s
           fail shorts: 4 shorts: VSS to net56480, u_relay_rows_1_2/_09039_ to u_relay_rows_1_2/net57412, ...
   FAIL  clocks       16 of 17 items passed, 1968 s
           fail pending/slew/*: nothing fails under the pending row hmb_top:clocks:slew/*: remove the row
   FAIL  drc          3 of 5 items passed, 2050 s
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (135.25, 340.46) in hmb_top, (135.35, 340.46) in hmb_top
           fail rule/M4.W.3: 281 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           at (54.68, 174.94) in hmb_top, (54.89, 174.94) in hmb_top, (55.18, 175.70) in hmb_top and 278 more
   OPEN  ir           1 of 2 items passed, 2086 s
           fail drop/VSS: 1.5001 % (at most 1.5), 10.5 mV at output59408 (0.621, 308.61)

Every register clock pin is now under 60 ps of slew at TT, so the clocks
check fails only on its stale pending row. The top's drop falls from 2.22%
on both rails to at most 1.5% on VDD and 1.5001% on VSS, at an output buffer
of the west pins, with the slices' 0.216 um pins. The drc check ran on 391
of 1,953 windows. Its two M4 rules fail where the eleventh build's passed:
the bend lies at the VSS short in relay 3-4, and the 281 width markers were
not read further on this build; their first places lie over slice 4.

The slew pins are the inputs of the output buffers of ``ring_out_data``,
which now leave the die south of ``core_clk``, farther from the ring stop.
The ECO had left no pin over 200 ps on its repaired guides, and the new
route made them slower again. The shift-mode hold miss of the eleventh
build (-14.2 ps at the ring stop's request synchronizer) is gone. The hold
misses are four scan hops in relay 3-4.

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh top, seventh slice
     - twelfth top, eighth slice
   * - setup at SS (sign-off)
     - -27.0 ps, 38 endpoints
     - -6.4 ps, 1 endpoint
   * - hold at FF (sign-off)
     - -14.2 ps in shift mode, 1 endpoint
     - -19.4 ps in both modes, 4 endpoints (scan hops)
   * - slew pins at SS
     - 19 (8 ``ring_clk`` slice pins, 11 data)
     - 19 (``ring_out`` output buffers), worst 347.6 ps
   * - router leftovers after the ECO
     - 14, 4 signal shorts
     - 11, 3 signal shorts and 1 VSS short
   * - global-route overflow
     - 179
     - 0
   * - flat setup, SS and FF
     - -27.0, +178.5 ps
     - -30.5, +197.6 ps
   * - flat hold, SS and FF
     - -3.0, +1.0 ps
     - -21.9, -19.4 ps
   * - ``core_clk`` skew, SS and FF
     - 126.4, 110.2 ps
     - 98.3, 91.5 ps (pass)
   * - ``ring_clk`` skew, SS and FF
     - 108.3, 30.9 ps
     - 150.2, 75.8 ps
   * - insertion delay, SS and FF
     - 587.2, 399.2 ps
     - 553.5, 378.6 ps
   * - H-tree spread, SS and FF
     - 15.6, 14.0 ps
     - 15.2, 14.8 ps
   * - hold buffers (own check)
     - 6.98%
     - 6.98%, 14,027 buffers
   * - unknown control outputs after reset
     - 0
     - 0
   * - top drop, VDD and VSS (sign-off)
     - 2.22%, 2.22%
     - 1.15%, 1.5001%
   * - drop of both levels, VDD and VSS (own check)
     - 2.95%, 2.89%
     - 1.74%, 1.95% (pass)
   * - clock pins over 60 ps at TT
     - 2, up to 66.1 ps
     - 0

The ``core_clk`` skew and the insertion delay now meet their limits, with
the slices 38 ps earlier at their pins. ``ring_clk`` skew got worse: its
latest register is again the ring reset synchronizer's first stage, which
the second relay pass buffered after the balance, and its earliest a ring
stop register in slice 4. The per-position port budget check fails in all
eight positions at SS (top's part 509 to 774 ps in, 474 to 659 ps out, slice
7's ring ports 2.9 and 3.1 ns) and in three at FF (output hold 7.9 to 9.5 ps
against 10 ps).

.. image:: pictures/top_final_12.png
   :width: 240

The whole run ended with:

.. code-block:: text

   SIGNOFF FAIL hmb_top (not signed off): 22 passed; failed: drc, clocks; open: routing, ir, lvs,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check fails only on its stale pending row, which is removed with
this record; the drc failure has a pending row of its own now.
