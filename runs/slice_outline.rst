Slice outline and RTL freeze
============================

The sixth slice build routed at 52.2% utilization on the 104 x 134 um
outline, against the plan's 54% (run record "Slice ECO and whole sign-off",
section "Sixth whole run"). It also met hold at FF by only 1.3 ps in
sign-off, after a hold margin of 10 ps in the flow, while flat timing reads
hold inside a block a few picoseconds worse than the block alone. Two
builds decided the outline; both start from the RTL of commit 5f5796d.

Trial: 104 x 129.5 um, hold margin 16 ps
----------------------------------------

A scratch build with the outline 4.5 um shorter and the hold margin raised
to 16 ps ran to its clock-tree stage (``THREADS=10``):

.. list-table::
   :header-rows: 1

   * - figure
     - 104 x 129.5 um
   * - utilization after the tree and hold repair
     - 55.2%
   * - hold endpoints before repair
     - 2,840, worst -45.3 ps
   * - hold buffers
     - 5.24% of cell area

At 55.2% after the clock tree, with global-route repair still to add cells,
the routed slice would have come out above 55%, outside the 54% +/- 1 of the
own check. The trial was stopped there and the outline kept.

Seventh build: 104 x 134 um, hold margin 16 ps
----------------------------------------------

The seventh build is the flow of commit 44e43d6 (the hold margin of commit
28989b7 and the RTL of commit 5f5796d) at ``THREADS=10``. It was built twice
to the global route on two machines and gave the same figures both times.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - flops 231.4 to 278.4 ps, 53.1%, 2,871 hold buffers (4.81%), setup
       -2.6 ps
   * - global route
     - setup -3.1 ps (TNS -15.8 ps), 53.4%, 3,063 hold buffers (5.09%)
   * - detailed route
     - 0 violations after seven passes (16,942; 3,351; 2,884; 75; 8; 8;
       0) in 42 min 29 s, peak 13.1 GB; wire 312,383 um, 479,982 vias
   * - ECO
     - setup -29.0 ps (TNS -836.8 ps) before, +19.8 ps after 508 threshold
       swaps; slew: 2 and then 1 driver swapped, 1 pin left
   * - finished
     - 41,662 cells, 6,135.8 um² of cells and 1,170.4 um² of macros on
       13,686.8 um² of core: 53.4%
   * - clock, routed
     - ``core_clk`` flops 224.7 to 286.8 ps (spread 62.1 ps), macro clock
       pins 204.4 to 213.0 ps, ``ring_clk`` flops 59.2 to 60.8 ps

``signoff run signoff/hmb_slice.toml --record`` whole at ``-j 8``:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 108 s
           fail slew/func/SS: 1 pins over; worst u_write_merge/place6181/A 0.2875 ns (at most 0.25)
           fail slew/func/TT: 1 pins over; worst u_write_merge/place6181/A 0.2508 ns (at most 0.25)
   SIGNOFF FAIL hmb_slice (not signed off): 26 passed; failed: electrical; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.019823 hold_slack_ns=0.012324 ...

Hold at FF is now +12.3 ps (sixth build +1.3 ps), setup at SS +19.8 ps.
The own checks on the finished database: hold buffers 5.14% of cell area
(under 8%), SLVT 18.1% of cells (at most 25%), utilization 53.4% (54% +/-
1), all pass. The scan shift through the eight chains of the finished slice
passes (``make scan-slice`` on ``6_final.odb``).

The slew miss
~~~~~~~~~~~~~

The pin is the input of the placement buffer ``u_write_merge/place6181`` on
``beat_be[19]``. Its driver, ``u_ingress/_5040_`` (AO21x2), sits at (76.8,
125.0) um and drives the macro pin ``wmask_in[24]`` of write-merge data
macro 2 at (32.9, 105.4) um as well as that buffer: 63.5 um of half
perimeter, from the placement-stage repair on. The extracted net has 25.7 fF
and 4.6 kOhm over 84 resistor segments. The ECO swapped the driver from RVT
to LVT and then to SLVT, which left it at 287.5 ps.

A scratch run added a second slew repair after the hold repair of the
global-route stage (margin 20%). It repaired no net, so the global-route
estimate of this net was within 200 ps, and the miss comes from the
detailed route; its incremental global route then stopped with a heap
underflow (GRT-0183) on a net of the write-merge buffer, the error the
global-route script already notes for a wire-length limit there. That
change is not in the flow.

A second scratch build (its global-route stage at 4 threads, the later
stages at 6) raised the first slew margin of the global-route stage from 20%
to 30%. The global-route estimate of ``beat_be[19]`` read 209.9 ps at SS on
the seventh build, over the 200 ps that a 20% margin allows, though that
repair had left it. At 30% the repair buffered 96 nets instead of 43, and
this one among them (a BUFx6f now drives the macro pin and the old buffer),
at 53.5% utilization and -3.2 ps. Routed (0 violations after eight passes, 1
h 6 min at 6 threads) and after its ECO, that build had four pins over the
limit instead of one, all on write-merge data macro 2's ``wmask_in`` nets,
the worst at 390.6 ps. The routes into that macro's mask pins come out far
slower than the global route estimates them; the cause is not found, and
the 30% margin is not in the flow.

The outline
-----------

The routed seventh build is at 53.4%, inside 54% +/- 1, with the outline of
104 x 134 um, so the outline stays and is frozen with the RTL: the die is
308.016 x 626 um (the plan, section "Utilization and the outline").

Open
----

* The one slew miss of the seventh build (287.5 ps at SS against 250 ps),
  for which the ECO has no move that keeps the wires; the routes into
  write-merge data macro 2's mask pins are to be read.
* The top on the seventh slice is in the run record "Top GDS and first
  whole sign-off", section "Top on the seventh slice, frozen RTL".
