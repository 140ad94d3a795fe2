Slice clock tree and routing
============================

The slice was taken from placement through scan stitching, its clock tree and
global routing, first on the 104 x 126 um outline of the placement run and
then on 104 x 134 um (``make slice-final``, 8 threads, commit 178184f).
Timing is at SS and FF with estimated parasitics; nothing is extracted yet.

.. image:: pictures/slice_route.png
   :width: 240

The picture is the globally routed slice on 104 x 134 um. The five register
files are the grey row at the north-west, the pending table (orange) fills the
middle, and the ingress (purple) runs along the east edge, where the spine
pins are.

First outline
-------------

On 104 x 126 um the clock tree and repair closed (setup -3.4 ps, hold +8.3 ps)
at 56.7% utilization with 3,976 hold buffers. Global routing did not: after
five iterations 2,772 gcells overflowed (M2 883, M3 439, M4 1,105, M5 345),
all in the corner at x 90 to 104, y 100 to 126 where the 290 ``t2s_dat`` pins
enter. That corner was at 84% density and held 1,364 of the hold buffers,
which the 0 ps minimum input delay of those ports calls for. After 50
iterations the router dropped a clock net's routing rule and started over,
and the run was stopped.

Second outline
--------------

The outline became 104 x 134 um, sized for 54% routed from the cell area of
the first run. A 50% partial blockage over an 18 um strip along the
``t2s_dat`` pins holds the placer back there, and is removed after global
placement because the detailed placer treats it as hard. Hold repair may use
the HB delay cells, which cut the hold cells by about a third.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
     - SLVT
   * - placement (ideal clocks)
     - +0.1 / 0
     - 
     - 37,672
     - 49.4%
     - 13.5%
   * - clock tree and repair
     - -2.3 / -7.6
     - +9.7
     - 40,782
     - 52.6%
     - 13.0%
   * - global route and repair
     - -2.3 / -8.0
     - +9.4
     - 41,565
     - 53.5%
     - 13.6%

Global routing converged with no overflow. The worst setup path at global
route runs from the ingress slot select through the pending table's match
logic into the write-merge buffer's line register.

.. code-block:: text

   Startpoint: u_ingress/select_slot[0]$_SDFF_PN0_
   Endpoint: u_write_merge/first_line[0]$_DFF_P_
    348.0 ^ u_ingress/select_slot[0]$_SDFF_PN0_/CLK
    627.2 v place6906/Y (BUFx10_ASAP7_75t_L)   fanout 20
    747.0 ^ u_pending_table/_17680_/Y (XOR2x2_ASAP7_75t_R)
   1257.7 ^ u_write_merge/first_line[0]$_DFF_P_/D
     -2.3   slack (VIOLATED)

Clock tree
----------

The register files' clock pins are taken off the net before the tree is
built, so the tree builder does not give them a late tree of their own, and
are hung afterwards on the tree net that gives them about 50 ps of lead over
the mean flop. At the clock-tree stage the flops saw 296 to 375 ps (skew 79
ps) and the register files 297 to 300 ps. At global route, with the routed
estimate, the spread grew:

.. code-block:: text

   clock      sinks   count      min     mean      max   spread
   core_clk   flop     7399    313.7    362.8    447.1    133.4
   core_clk   macro       5    311.2    316.2    319.9      8.7
   ring_clk   flop       58     91.1     92.6     93.7      2.6
   hold buffers 2425, 247.5 um2, 4.03% of cell area

The late flops are the ingress beat groups (``u_ingress/g_slot[0]``, 256 flops
each behind one clock gate), spread over x 6 to 92 um, since they feed all
four data register files. One branch wire of that subtree slews to 136 ps. The
tree builder also pads the ungated branches by about 90 ps to match the
gated groups, so the insertion delay of 375 to 447 ps is well over the plan's
289 ps for the slice.

Detailed routing and finish
---------------------------

A second run of ``make slice-final`` from the globally routed database (8
threads) routed the slice clean: the router reached 0 violations in 2 h 39 min
(18,571 after the first pass, 4,401 after the second, 167 by the fourth), at a
peak of 15.9 GB. The finish stage first stopped on DPL-0050, since only the
RVT fillers were offered; with the fillers of every flavour (commit 680e298)
it wrote the final database, the GDS and the routed views (LEF, netlist, and
Liberty and SPEF for SS, TT and FF, each corner in a session of its own).

.. image:: pictures/slice_final.png
   :width: 240

On the extracted parasitics the slice has setup WNS -21.9 ps and TNS -757.7
ps at SS, and hold +4.3 ps. The worst path runs from the pending table's merge
flag through the match logic to the request address register of the egress.
The clock spread over the flops came back to 107.5 ps (flops 293.8 to 401.3
ps, register files 294.3 to 297.7 ps). The electrical report lists 46 max-slew
violations, the worst 287 ps against 250 ps on ingress beat data inputs.

.. code-block:: text

   clock      sinks   count      min     mean      max   spread
   core_clk   flop     7399    293.8    339.1    401.3    107.5
   core_clk   macro       5    294.3    296.3    297.7      3.4
   ring_clk   flop       58     85.7     87.2     88.3      2.6
   hold buffers 2425, 247.5 um2, 4.03% of cell area

LVT clock tree trial
--------------------

The slice's share of the insertion delay is 289 ps, and the routed RVT tree
reached 401 ps. A trial from the same placement built the tree from LVT
buffers (BUFx4, BUFx8 and BUFx12, root and register-file taps too) and went
on through global routing and its repair, with the scripts otherwise as in
commit a5905a2. It was not routed in detail.

.. list-table::
   :header-rows: 1

   * - figure
     - RVT tree
     - LVT tree
   * - flops after the tree (estimate)
     - 296 to 375 ps, spread 79 ps
     - 257.4 to 305.2 ps, spread 47.9 ps
   * - flops at global route (estimate)
     - 313.7 to 447.1 ps, spread 133.4 ps
     - 268.8 to 374.5 ps, spread 105.6 ps
   * - register files at global route
     - 311.2 to 319.9 ps
     - 253.7 to 281.1 ps
   * - hold buffers at global route
     - 2,425 (4.03% of cell area)
     - 1,869 (3.13%)
   * - setup after repair at global route
     - -2.3 ps, TNS -8.0 ps
     - -3.4 ps, TNS -30.0 ps
   * - utilization at global route
     - 53.5%
     - 53.1%

The flow now uses the LVT tree. The routed RVT tree came out about 40 ps
earlier and 26 ps tighter than its global-route estimate, so the routed LVT
tree should land near 340 ps, still over 289 ps. The gated ingress beat
groups remain the latest sinks.

Fifth build: LVT tree, slew margin
----------------------------------

The machine's build folder was lost, so the slice was built again from
synthesis with the flow of commit 8abd127 at 8 threads: the LVT clock tree,
slew repair at global route aimed 20% under the limit (commit a23458a), and
the ring's supply vias beside the edge pins removed before detailed routing.
Placement and the tree came out as in the LVT trial above (flops 257.4 to
305.2 ps after the tree, setup +0.1 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - LVT trial
     - fifth build
   * - flops at global route (estimate)
     - 268.8 to 374.5 ps, spread 105.6 ps
     - 268.8 to 332.0 ps, spread 63.1 ps
   * - register files at global route
     - 253.7 to 281.1 ps
     - 253.7 to 281.1 ps
   * - hold buffers at global route
     - 1,869 (3.13%)
     - 1,699 (2.84%)
   * - setup after repair at global route
     - -3.4 ps, TNS -30.0 ps
     - -4.6 ps, TNS -41.8 ps
   * - utilization at global route
     - 53.1%
     - 53.2%

The two runs differ before global route only in the slew margin, and the
latest flops moved 42 ps earlier with it.

The first detailed route of this build (scripts of commit a23458a) kept 166
violations from its seventh iteration on. All but one were shorts or spacing
violations on M4 at x 103.8 um between an edge pin and a pad of the ring's
via stacks:

.. code-block:: text

   violation type: Short
           bbox = (103.8020, 133.1040) - (103.9060, 133.1220) on Layer M4
   [INFO DRT-0199]   Number of violations = 166.

The router cannot move the fixed pins, so it would have spent its remaining
iterations, about 2.5 minutes each, on them. It was stopped after the
seventeenth. The finish stage had removed the same 387 vias after routing;
the detailed-route stage now removes them before the router starts.

The second detailed route, from the same global route with those vias
removed first, went down as follows, at a peak of 16.2 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations after it
     - 18,281
     - 3,657
     - 3,293
     - 106
     - 3
     - 2
     - 2
     - 0

It routed clean in its seventh iteration, the router's first on stubborn
tiles, 2 h 41 min of routing by its own count, with other runs sharing the
machine. The ECO, the GDS, the routed views and the whole sign-off of this
build had not run when this record was written.

Sixth build: SLVT tree, split leaves, sparse rail vias
------------------------------------------------------

The sixth build (flow of commit 3e64eb4, 10 threads) carries four changes
over the fifth. The tree uses SLVT buffers, because the die's insertion delay
on the first routed top was 626.8 ps against 590 ps. After the tree is built,
every leaf whose flops span more than 50 um is split into groups, each with a
copy of the leaf buffer at its centre (33 leaves, 58 buffers); in the fifth
build one leaf of a pending entry's gated clock held five flops 53 um apart
and routed to 61.6 ps of clock slew at TT. The M1 and M2 rails are joined by
one V1 cut every 0.54 um, which takes the grid from 1,198,036 cuts to 80,245.
Placement repair buffers wires over 50 um. At global route the same limit
stopped the router with a heap underflow (GRT-0183) on a net of the
write-merge buffer in a scratch copy, so it applies at placement only.

A scratch tree on the fifth build's placement compared the choices before the
build:

.. code-block:: text

   tree                          flops (ps)        spread   widest leaf   hold buffers
   LVT (fifth build)             257.4 to 305.2    47.9     109.2 um      2.12%
   LVT, leaves split             256.1 to 305.2    49.2      59.8 um      2.14%
   SLVT, leaves split            223.9 to 263.7    39.8      59.8 um      1.75%

The widest leaf is the half perimeter of the box around the leaf buffer and its
flops, before legalization. In the routed sixth build it is 52.0 um.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth build
     - sixth build
   * - flops after the tree
     - 257.4 to 305.2 ps
     - 231.4 to 278.4 ps
   * - flops at global route (estimate)
     - 268.8 to 332.0 ps
     - 242.0 to 299.2 ps
   * - flops routed, after the ECO
     - 256.1 to 304.7 ps
     - 224.0 to 278.5 ps
   * - hold buffers
     - 2.84%
     - 2.49%
   * - SLVT cells after the ECO
     - 15.1%
     - 17.8%
   * - setup before the ECO, after
     - -25.8 ps, +17.3 ps
     - -31.9 ps, +20.0 ps
   * - detailed route, first pass
     - 18,281 violations, 36 min, 14.1 GB
     - 17,016 violations, 20 min, 11.0 GB
   * - detailed route, to zero
     - 2 h 41 min at 8 threads
     - 1 h 44 min at 10 threads, peak 13.4 GB
   * - utilization routed
     - 53.2%
     - 52.2%

The ECO swapped 476 cells to a faster flavour for setup and found no driver
for its slew and clock-slew steps.

Open
----

* Setup -21.9 ps, TNS -757.7 ps and 46 slew violations on the routed slice,
  for an ECO stage (done, run record "Slice ECO and whole sign-off").
* Skew 107.5 ps routed against 100 ps, and insertion delay 401 ps against the
  plan's 289 ps for the slice. The fifth build has the LVT tree and reads
  332.0 ps and a spread of 63.1 ps at global route, still over 289 ps. It
  is routed clean; its ECO and sign-off have not run.
* The whole sign-off runs are in the run record "Slice ECO and whole
  sign-off".
