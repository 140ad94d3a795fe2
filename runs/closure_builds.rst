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
