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

Open
----

* The long readies into clock-gate enables (-262 ps at global route).
* Detailed routing needs more memory than the machine had free at 5 threads,
  or fewer threads.
* The H-tree buffers were named like their nets, so a SPEF reader takes the
  nets' internal nodes for pins of the buffers and drops the tree's wire
  parasitics. The clock script now names them with a ``_buffer`` suffix; that
  change has not been run.
* No GDS: the top's GDS stage needs the slice's GDS.
