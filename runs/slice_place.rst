Slice placement
===============

The full slice (E = 36) was synthesized, scan-swapped, floorplanned on the
104 x 126 um outline and placed at 1.0 GHz with ``make slice``. Synthesis gave
31,570 cells (30,632 without buffers and ties) with 7,457 flops, against the
plan's estimate of 25,000.

.. image:: pictures/slice_place.png
   :width: 300

The macro row is at the top left, pins to the east. The pending table (purple)
fills the middle of the slice, the ingress (orange) sits between the macros
and the east edge, and the write merge (green) beside the macros.

Worst path
----------

After repair_design the slice was 45 ps short. The worst path was the write
merge decision, from the request-queue select through the fan-out of the
candidate address to 36 comparators and the merge checks:

.. code-block:: text

   Startpoint: u_ingress/select_slot[0]$_SDFF_PN0_
   Endpoint: u_write_merge/first_line[4]$_DFF_P_
     79.1 ^ u_ingress/select_slot[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
    ...
   387.9 ^ u_pending_table/_20037_/Y (XOR2x2_ASAP7_75t_R)
   590.3 ^ u_pending_table/_20044_/Y (AND5x1_ASAP7_75t_R)

On an earlier netlist the default ABC script had left 25-gate OR chains in
the arbiters, which were then the worst paths; the flow now uses ABC's speed
script. Repair at placement then closed the slice.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
     - SLVT share
   * - 3_2_repair (after repair_design)
     - -45.3
     - -915
     - 38,545
     - 52.7%
     - 13.1%
   * - 3_place
     - +0.6
     - 0
     - 38,544
     - 52.7%
     - 13.3%

The conflict check, the plan's worst path, had 93 ps of slack.

Clock-tree trial
----------------

A first clock tree on an earlier netlist (``make slice-cts``) reached WNS
-21.6 ps and hold +9.6 ps, but it is not usable: the tree builder put the five
macros on a late tree of their own, so their clock pins arrive at 510 ps
against 165 ps for the earliest flops (345 ps of skew, and a latency far over
the plan's 289 ps for the slice), and hold repair added 6,671 buffers (+6.8%
of area). Utilization rose to 59.1%.

Open
----

* The outline is about 10% small for 54% routed utilization; the plan gives
  the figures.
* The macros need their own tap on the register tree, chosen by measured
  latency.
* Scan chains are not stitched yet; every SI is tied low.
* Routing, hold and IR drop were not run on this netlist. OpenROAD's IR
  analysis on the placed grid (TT, 1.5 mW per macro, sources on the M5
  straps) gave 0.73% on VDD and 0.67% on VSS against the slice's 1.0% share;
  this is an estimate, not sign-off.
