Spine congestion
================

The first routed top (run record "Top GDS and first whole sign-off") ended its
second detailed-routing pass with 110,011 violations, 46,000 of the reported
markers in the spine around the two relays, while global routing had reported
an overflow of only 959, all on M6 at the east column's edge. Two causes were
found in that build (flow of commit b776404, on the fifth slice build's
views), and both were tried on scratch copies before the flow changed.

Global routing at full capacity
-------------------------------

The top's global route held no layer adjustment back, unlike the slice and
the platform's own setting (0.25), so it saw every track as free. Its report
showed M3 at 55% use over the die, which hides the spine, where M3 carries the
vertical wires and the pin access of 30,000 relay cells at once. The detailed
router cannot use every track next to pins and vias, so the spine overflowed
only there. With a quarter of each layer held back, the same placement did not
finish its global-route rip-up rounds in 90 minutes and started to drop the
H-tree's non-default rules, so it was stopped.

Relay regions
-------------

Cell placement by module, after the clock tree (left, relays in regions;
right, relays placed by global placement; pink relay 1-2, cyan relay 3-4,
purple link egress, green fabric egress, grey buffers and other cells):

.. image:: pictures/top_cts_regions.png
   :width: 120

.. image:: pictures/top_cts_free.png
   :width: 120

Each relay had an exclusive region, 169 um tall and as wide as the spine, and
the placement script spread the relay's cells evenly over it in the order of
global placement, at about 22% density. That stretched every wire inside the
relay, and global placement, which does not see the regions, had put the band
units and buffers where the relays then landed. Counting the nets whose pins
span a horizontal line through the spine showed the effect:

.. code-block:: text

   y (um)     regions    global placement only
   150        4,992      2,747
   225        6,022      3,524
   275        5,811      2,806
   450        5,136      3,008

The plan expected about 2,600 signals across a cut, before repeaters. A
scratch top without the regions (global placement alone, everything else as
in the flow) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - relay regions
     - global placement only
   * - cells after placement repair
     - 94,147
     - 77,162
   * - cell area after placement repair
     - 15,358.5 um²
     - 13,310.3 um²
   * - placement-stage route demand (full capacity)
     - 5,161,446
     - 3,452,267
   * - overflow at placement (full capacity, two rounds)
     - 570
     - 30
   * - longest run from a slice pin to a relay register
     - 206.3 um
     - 103.3 um
   * - worst setup to a register D pin after the tree (placement parasitics)
     - -36.5 ps
     - -14.6 ps
   * - global route, a quarter held back
     - not finished in 90 min
     - 615 (M6 596, M7 10, M3 5, M5 4), -187.5 ps

The worst paths at placement, after the tree and at global route in the
scratch top are scan hops, from a slice's ``scan_out`` (launched by the
slice's lockup latch on the falling edge) to the first flop of the top's own
segment. The flow times them at 1 GHz only because it leaves ``scan_en``
free; in shift mode they have 10 ns.

A third scratch top kept the regions but sized them for the relay's cells at
60% density (62 um tall, centred on the channel). Its placement repair
started from -344.9 ps against -205.8 ps without regions and -192.5 ps with
the tall ones, and it was stopped there.

Without the regions the units sit where their wires pull them, and some
hops grow. The longest register-to-register runs of the scratch top after the
tree, as Manhattan distance between the two registers:

.. code-block:: text

   hop                              regions (plan)   global placement only
   north band to relay 1-2          198 um           254.1 um
   relay to relay                   409 um           335.6 um
   relay to the far band's unit     332 um           390.7 um (relay 1-2 to link egress)
   band ready back to a relay       246 um           174.0 um

Detailed routing of that scratch top at 4 threads, beside the slice's own
build, ended its first pass with 31,383 violations in 1 h 35 min (peak
28.2 GB), against 175,530 for the first routed top:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31383.
   Short                0   2323    136   1411     41    651     26    571      3    110      9    117
   eolKeepOut           0   8169      0   1426      0   1055      0    223      0     39      0      9
   [INFO DRT-0267] cpu time = 06:12:38, elapsed time = 01:35:08, memory = 27599.18 (MB), peak = 28190.37 (MB)

Its second pass stood at 23,753 violations at 30% when it was stopped, to
free the machine for the top's build on the sixth slice.

The flow now leaves the relays to global placement and holds back a quarter
of every layer in global routing, and the placement stage's congestion
estimate uses the same capacity (commit 1c7cdb8). The remaining overflow lies
at the west pins of the ring group, whose M6 pins reach over slice row 2,
where the M8 straps' via stacks to the slice's supply ring block M6.

Top on the sixth slice
----------------------

The top was then built from synthesis on the sixth slice build's views with
the changed flow (commit 1c7cdb8, 5 threads), up to global routing:

.. image:: pictures/top_cts_7.png
   :width: 120

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - other figures
   * - placement
     - -46.5 ps, TNS -105.0 ps
     - 77,496 cells, 13,332.9 um²; congestion estimate overflow 62
   * - clock trees
     - -164.1 ps (scan hop, ``u_slice_7/scan_out[6]`` to relay 1-2)
     - slice pins 279.5 to 280.6 ps (spread 1.2 ps), slice view latency
       201.1 ps, mean arrival at the slices' registers 481.1 ps
   * - global route
     - -135.0 ps, TNS -334.1 ps (estimate)
     - overflow 692 (M6 672, M7 13, M5 5, M3 2), 5 min

The slice view's latency fell from 228.0 to 201.1 ps with the SLVT tree, and
the mean arrival at the slices' registers from 509.1 to 481.1 ps. Detailed
routing of this build at 12 threads ended its first pass with 31,199
violations in 31 min 34 s (peak 30.1 GB), against 175,530 in 1 h 07 min for
the first routed top:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31199.
   [INFO DRT-0267] cpu time = 05:56:31, elapsed time = 00:31:34, memory = 27821.14 (MB), peak = 30061.80 (MB)

The run was stopped with the session in its second pass. Run again to the
router's own end (commit e5a2af9, same global route), the first pass gave the
same 31,199 violations (38 min, beside other jobs), and the router then
converged without help. The 692 overflows of the global route, most at the
west ring pins, did not stop it.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 9
     - 17
     - 25
     - 32
   * - violations
     - 31,199
     - 7,013
     - 5,680
     - 526
     - 180
     - 127
     - 131
     - 36
     - 0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2076206 um.
   Total number of vias = 988612.
   [INFO DRT-0267] cpu time = 23:53:03, elapsed time = 02:34:14, memory = 27959.61 (MB), peak = 33247.13 (MB)

The whole route took 2 h 34 min at 12 threads. The finish stage (fill, DEF,
netlist) and the GDS merge followed in 17 minutes. The placement picture of
the routed top:

.. image:: pictures/top_final_7.png
   :width: 120

Its sign-off is in the run record "Top GDS and first whole sign-off",
section "Top on the sixth slice".

Not run yet
-----------

* The spine stays 100 um wide. At 3,524 nets across the widest cut, the
  plan's track count would carry them from 28 um.
* The overflow at the west ring pins (M6) is not treated; the detailed
  router cleared it.
