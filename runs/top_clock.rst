Top clock tree and first routing
================================

The fourth top placement (run record "Top placement", scan stitched, 100 um
spine) was given its clock trees and a first global and detailed route with
the scripts of commit 178184f, run stage by stage at 5 threads. The slice
view for the tree was written from the slice's clock-tree database of the same
evening (clock pin 8.8 fF, tree latency 284 to 361 ps at SS, mean 322.7 ps);
the placed slice's own view, without a tree, cannot be balanced against.

H-tree
------

``core_clk`` runs as an LVT H-tree from the west pin: the trunk on M6 to the
spine centre, branches and row buffers on M7, and at each row point one leaf
buffer for the row's two slice pins, one tap for the row's registers and one
for its clock gates. The tree builder works only below the taps, behind the
clock gates and on ``ring_clk``. Delay chains ahead of the taps, leaves and
gates balance every group to the latest one, which converged in two passes
with 166 delay buffers. One clock gate whose registers spread over 53 x 398 um
is split in two; left whole, the tree builder cloned it and left the clone
without a tree (-2,620 ps in a trial).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - result (placement parasitics, SS)
   * - spread at the eight slice clock pins
     - 15 ps
     - 0.7 ps (236.2 to 236.8 ps)
   * - ``core_clk`` pin to slice pin
     - 273 ps
     - 236.8 ps
   * - top registers
     - 
     - 484.0 to 579.8 ps
   * - insertion delay at the top's registers
     - 590 ps
     - 579.8 ps
   * - slice pin plus the slice's own tree
     - 590 ps
     - about 598 ps
   * - setup after repair
     - 
     - WNS -33.9 ps, TNS -53.5 ps (4 clock-gate enables in the bands)
   * - hold after repair
     - 
     - WNS +9.8 ps, 3,543 hold buffers (1.9% of cell area)

Scan hops
---------

The first timing after the tree read -588.6 ps, all on scan hops between
slices. The slice's chains now end in a lockup latch that is open while the
clock is low, so each hop from one slice's ``scan_out`` to the next slice's
``scan_in`` is a half-cycle path. In the functional mode ``scan_en`` is held
low and those pins reach only unselected scan inputs, so the functional SDC
now makes these hops false for setup, with the reason, and shift mode times
them.

Routing
-------

With the clock range left at M2 to M7 the router put the H-tree on M2 to M4.
Keeping only the H-tree nets as clock nets and giving clocks M6 and M7 put the
trunk on M6 (151 um) and the branches and rows on M7; the leaves still went
to M2 and M4. Global routing then overflowed by 678 (M6 615, M7 27, M4 26,
M5 10), mostly at the west pins, where the trunk and the ring and reset pins
share the middle channel.

Repair on the global-route parasitics started at WNS -262.2 ps over 230
endpoints and made no progress in 12 minutes, so it was stopped. The worst
paths are registered readies that cross the die into clock-gate enables, for
example ``u_fab_egress`` ``far_ready`` in the north band to relay 3-4's
response-word gate, 645 ps of data over about 420 um, captured at the gate's
early clock. That path had +7.2 ps at placement. The fix belongs in the RTL: a
register near the far relay on such readies, or gates that take their enable
from a local register.

Detailed routing without that repair reached 10% of its first pass with 1,951
violations and was stopped by the kernel for memory at 32.8 GB.

Second clock tree and routing, band readies registered
------------------------------------------------------

The sixth placement (run record "Top placement", RTL of commit 9ac3180) was
given its trees on the routed slice's views of commit c6ac698 and routed with
the flow of commit ad67f6a at 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (594 um die)
     - second tree (626 um die)
   * - spread at the eight slice clock pins
     - 0.7 ps
     - 2.9 ps (302.7 to 305.6 ps)
   * - top registers
     - 484.0 to 579.8 ps
     - 458.6 to 545.2 ps
   * - setup after repair
     - -33.9 ps
     - +0.3 ps, TNS 0
   * - hold buffers
     - 3,543 (1.9% of cell area)
     - 2,673 (1.33%, own check on the tree database)

The clock-gate enables that failed after the first tree now start at local
registers, and no functional path misses setup after the tree. The leaves
carry two delay buffers each, because the tree balances the slice pins to
the registers of the spine through the slice view's latency of 200.6 ps.
That view latency is well below the routed slice's own tree (294 to 401 ps at
SS), because the views were written without their extracted parasitics
loaded. The die's insertion delay is about 305 + 401 = 706 ps against
590 ps. With views written from the SPEF the tree balances to 292.3 ps and
needs no delay buffers on the leaves (run record "Flat timing estimate").

Global routing overflowed by 823 (M6 745, M7 41, M5 35, M4 2). Repair on its
parasitics started at -176.4 ps over 25 endpoints, the worst at relay 3-4's
lane select ``g_lane[0].take_low[0]``, and the incremental global route that
follows it stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``-allow_congestion`` does not reach the incremental route, so the repair was
dropped from the global-route stage and left to an ECO on the routed top.
Detailed routing from the global route then ran its first pass at 6 threads
with 145 violations at 10%, but its memory grew by about 1 GB a minute, to
32.6 GB at about 15% of the pass, and it was stopped before the machine ran
out. The region query of the top holds 8.5 million V1 and 2.1 million M1
shapes of the rail grid, against 1.3 million V1 shapes in the slice, which
peaked at 15.9 GB. A second trial at 2 threads started detail routing at
4.3 GB and stood at 9.3 GB 16 minutes later, before its first progress line
at 10%, so the growth follows the work done rather than the thread count.

Router memory trials
--------------------

A scratch top was built to measure the router's memory: the RTL of commit
9ac3180 with the flow of commit 481b7a3, on the placed slice's views, from
floorplan to the tree. That view gives a tree latency of 419.8 ps, so the
H-tree padded its leaves for it and the scratch's timing (-1,393 ps at global
route) means nothing. Its global route ran from the tree database before
repair.

With the tree builder's non-default rules on 502 nets, the global router
dropped them about 50 nets at a time and ran its extra iterations again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_relay_rows_3_4\/slot\[2\].answer_low_clk
   [INFO GRT-0102] Start extra iteration 1/10

It was in its ninth such round after 90 minutes and was stopped. The flow
now clears the rule on every net except the thirteen H-tree nets before the
global route, which then took 16 minutes (overflow 4,405, of which M6 3,340
and M7 1,062). The congestion report places most of the listed horizontal
overflow in gcells with no capacity at x 200 to 210 um, along the spine-facing
edge of the east column in rows 2 and 3. The top's supply stacks that land
there on the slices' M5 ring are not the cause: with the 2,940 stacked vias
within 1 um of a slice edge removed, the same global route gave 4,398.

Detailed routing then ran from that global route at 4 threads, three times,
each stopped near 13 GB. Minutes count from the start of routing, after pin
access.

.. list-table::
   :header-rows: 1

   * - trial
     - at the start of routing
     - at 10% of the first pass
     - last reading
   * - as the flow runs it
     - 5.2 GB
     - 12.3 GB, 14 min
     - 13.9 GB, 16 min
   * - jemalloc in place of the C library's allocator
     - 3.8 GB
     - 9.9 GB, 10 min
     - 13.4 GB, 14 min
   * - the 2,317 rail via arrays (M1 to M2) removed
     - 4.9 GB
     - 6.9 GB, 9 min
     - 11.9 GB, 20 min

The allocator is not the cause, since jemalloc grew as fast. The rail vias
account for a few gigabytes, and without them the growth still ran at about
0.35 GB a minute. The memory follows the routed work, so the first pass of
the top would need several times the machine's 47 GB at this rate. The
spine's wiring (3.3 million um at global route, against 0.42 million in the
slice) is the next suspect.

Sparse rail vias and the first routed top
-----------------------------------------

The scratch trials pointed at fixed shapes: without the rail vias the first
pass held about half the memory at 10%. Counting them explained why. The M1
and M2 rails overlap along their whole length, and pdngen filled each overlap
with V1 cuts at the minimum pitch: 2,001 arrays of 2,721 cuts over the spine
and 316 of 8,556 across the bands, 8.1 million cuts in all. The power grid
script now places the M1 to M2 vias at a 0.54 um cut pitch (544,000 cuts),
and no cell is more than 0.27 um of M1 from a rail via.

The top was then built again from floorplan on the fifth slice build's
routed views (flow of commit eed970a):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - other figures
   * - placement
     - -23.0 ps
     - 94,147 cells, 15,358 um²
   * - clock trees
     - -85.0 ps (``scan_in[0]`` into a scan input, timed at 1 GHz in the
       flow only)
     - slice pins 280.6 to 281.7 ps (spread 1.1 ps), slice view latency 228.0 ps
   * - global route
     - -534.2 ps (estimate)
     - overflow 959, of which M6 945

Detailed routing at 12 threads now levels off instead of growing without
bound:

.. code-block:: text

   Completing 10% with 121 violations.      elapsed time = 00:03:21, memory = 8726.25 (MB).
   Completing 30% with 59764 violations.    elapsed time = 00:14:15, memory = 23172.81 (MB).
   Completing 100% with 163683 violations.  elapsed time = 01:07:22, memory = 35106.82 (MB).
   [INFO DRT-0199]   Number of violations = 175530.
   [INFO DRT-0267] cpu time = 12:48:03, elapsed time = 01:07:30, memory = 35069.25 (MB), peak = 37738.78 (MB)

A swap file of 64 GB was added to the machine before this run as a guard;
the run never used it. The first pass left 175,530 violations, most of them
on M2 and M3 in the spine (27,185 M3 shorts, 20,248 M3 end-of-line keep-outs,
16,169 M3 spacing). The route stage is bounded to its first two passes for
now (``-droute_end_iter 1`` runs passes 0 and 1), so that the top reaches
GDS and a whole sign-off run this way, violations included. The second pass
took 1 h 29 min and brought the count to 110,011 (peak 41.6 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 110011.
   Short                0   5288   1013  17552    289   3783    177   3763     17    239     59    478
   eolKeepOut           0   9990      0  15593      0   9753      0   5420      0    387      0    426
   [INFO DRT-0267] cpu time = 16:18:31, elapsed time = 01:29:22, memory = 37171.50 (MB), peak = 41595.82 (MB)

Of the 49,235 markers in the router's report, 46,000 lie in the spine at y
100 to 300 um and 400 to 500 um, where the two relays sit with their 256-bit
lanes; the slices' edges hold fewer than 300. The spine is too crowded for
the router, not the slice pins. The finish stage and GDS then ran on this
database (``runs/pictures/top_route.png``).

.. image:: pictures/top_route.png
   :width: 160

The global route's setup figure comes from nets that it sent far around:
the worst path leaves relay 3-4 at y 224 um, climbs to y 325 um through
three buffers and comes back down to the pin of ``u_slice_7`` at y 136 um,
with 716 ps on one BUFx2.

Global-route overflow along the east column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow sits in gcells at x 204 to 210 um, rows 2 and 3, with no
horizontal capacity. The east pins' gcell (204.06 to 204.63 um) lies wholly
inside the slice, while the west pins' gcell reaches 0.31 um into the spine,
so the gcell phase looked like the cause. Two scratch builds moved the east
column instead, keeping everything else:

.. list-table::
   :header-rows: 1

   * - east column at x
     - overflow
     - M6
     - setup WNS at global route
   * - 204.016 um (flow)
     - 959
     - 945
     - -534.2 ps
   * - 204.340 um
     - 1,000
     - 987
     - -341.4 ps
   * - 204.448 um
     - 977
     - 967
     - -363.2 ps

In the last build the overflowing gcells lie at x 204.06 to 205.20 um, in the
spine itself, so the phase is not the cause, and the floorplan was left as
it was. What takes the horizontal capacity of those gcells is still open.

Open
----

* The top's detailed route ends its second pass with the violations that
  section "Sparse rail vias and the first routed top" gives; later passes
  take about an hour each on the whole die.
* Global-route overflow of about 960 along the east column's edge, cause
  unknown; not the gcell phase.
* Repair at global route stops on the remaining overflow, so the global
  route's setup estimate has no repair before detailed routing.
* The die's insertion delay against 590 ps (see the flat timing records).
