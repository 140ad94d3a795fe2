Slice ECO and whole sign-off
============================

The routed slice of the run record "Slice clock tree and routing" went
through ``signoff run`` whole four times, with an ECO stage between the
first and the later runs. Each run took about 30 minutes at ``-j 6``.

First whole run
---------------

On the routed slice as it stood at commit c6ac698, 22 checks passed and
six failed:

.. code-block:: text

   FAIL  routing   fail shorts: 82 shorts: VDD to ring_out_valid on M4 at 103.828 2.979 um, ...
   FAIL  drc       fail rule/M4.AUX.3: 66 of 'M4 may not bend' at (103.80, 86.66) ...
                   fail rule/M4.S.1: 48 of 'Min. vertical spacing between M4 : 24nm' ...
   FAIL  lvs       fail shorts: 1 shorts: VDD to ring_in_addr[3] to ring_in_addr[7] to ring_in_data[10]
   FAIL  slack     fail setup/func/SS: -0.021918 ns, 83 of 15678 endpoints miss
                   fail output_setup/func/SS: -0.00516 ns, scan_lockup_1_core_clk/Q to scan_out[1]
                   fail hold/shift/SS: -0.16715 ns, u_ring_stop/request to u_ring_stop/u_request_sync.first_stage/D
   FAIL  electrical  fail slew/func/SS: 46 pins over; worst ... 0.2869 ns (at most 0.25)
   ERROR record    runs/signoff.csv has no row for hmb_slice

The shorts, the DRC markers and the LVS short have one cause. The supply ring
runs on M5 along the pin edge (x 103.794 to 103.914 um), and where a rail meets
it the via stack from M2 to M5 has an M4 pad. The slice's M4 pins lie on that
edge (x 103.8 to 104.0 um), so every pin at a rail's height touches a pad or
comes within the M4 spacing of one. The router does not see it, because the
pins are fixed. The finish stage now removes the two upper vias of every
supply stack within one M4 pitch of a signal pin (387 vias). The rails stay
fed from the straps and the other edges of the ring, and IR drop did not move.

The shift-mode hold misses run from ring-domain registers to the data inputs
of core registers, which both clocks reach in phase in shift mode. Inside the
slice no chain steps from the ring segment into a core segment, so those
inputs are deselected and their values are never captured. The shift SDC now
cuts hold from ``ring_clk`` to the core registers' data pins, with that reason.
A first form that cut hold from clock to clock also cut the ``scan_out[7]``
port, which the ``constrained`` check caught in the third run.

ECO stage
---------

The first ECO repaired slew, setup and hold with buffers and resizing (358
cells changed, 735 nets cleared) and routed again. The detailed router routed
every net again from new guides and reached 754,054 violations at 30% of its
first pass, so it was stopped. The ECO now changes only threshold flavours,
whose layouts match, and leaves every wire in place:

* ``repair_timing -setup -sequence vt_swap`` with a margin of 10 ps (237
  cells), and 20 ps in the fourth run (420 cells),
* the driver of each net over the slew limit one flavour faster (13 cells),
* a cell on a hold-missing path one flavour slower where setup allows (none
  needed).

Two traps were met on the way. The resizer crashed in
``GlobalRouter::addDirtyNet`` when the global router had no state, and with
the global router started, its parasitic updates removed the wires of every
net on a changed cell (673 opens in the second whole run, which was stopped).
The ECO therefore replays its swaps on a second copy of the routed database,
checks that every signal net keeps its wires, and writes that copy.

Third and fourth whole runs
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - third run
     - fourth run
   * - setup WNS at SS, inside the slice
     - -21.9 ps (83 endpoints)
     - +10.0 ps
     - +11.4 ps
   * - output setup at SS
     - -5.2 ps (``scan_out[1]``)
     - -0.3 ps (``scan_out[6]``)
     - met
   * - hold WNS, functional (FF) / shift (SS)
     - +4.3 ps / -167.2 ps
     - +4.3 ps / +19.8 ps
     - +4.3 ps / +19.8 ps
   * - pins over the slew limit at SS
     - 46 (worst 287 ps)
     - 21 (worst 286 ps)
     - 21 (worst 286 ps)
   * - routing shorts, DRC rules failed, LVS shorts
     - 82, 2, 1
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop VDD / VSS
     - 0.73% / 0.67%
     - 0.73% / 0.67%
     - 0.73% / 0.67%
   * - SLVT share (own check)
     - 13.6%
     - 14.9%
     - 15.3%

The third run (flow of commit ad67f6a) passed 24 checks, lvs, routing and drc
among them, and failed four: ``slack`` on the ``scan_out[6]`` output budget by
0.3 ps, ``electrical`` on 21 pins over 250 ps of slew at SS (6 at TT and FF),
``constrained`` on the hold cut of ``scan_out[7]`` described above, and
``record``, since no run had been recorded. The flow reads the ``scan_out``
ports about 10 ps earlier than sign-off, so the fourth run took the ECO's
setup margin to 20 ps.

The fourth run (flow of commit a5905a2, ``--record``) passed 26 checks and
failed only ``electrical``, on the same 21 pins. ``signoff run --record``
wrote its figures to ``runs/signoff.csv``. The DRC deck ran on 36 of the
slice's 154 windows, as signoff samples them. Clock skew at sign-off is 101.1 ps, and the port
registers are within 34.5 ps of the mean arrival (limit 50 ps).

The project's own checks on the finished slice passed: hold buffers 4.06% of
cell area, SLVT 15.3% of cells, utilization 53.5% against 54%.

Fifth whole run
---------------

The fifth build of the slice (flow of commit 8abd127, record "Slice clock
tree and routing", section "Fifth build") went through its ECO, GDS and
routed views and then ``signoff run --record`` whole at ``-j 8`` (19 min).
Before the ECO the routed slice missed setup by 25.8 ps (TNS -896.8 ps); the
ECO swapped 413 cells to a faster flavour for setup and 3 slew drivers, and
ended at +17.3 ps in the flow's own timing.

.. code-block:: text

   SIGNOFF FAIL hmb_slice (not signed off): 25 passed; failed: clocks; open: electrical
   fail slew/func/SS: 5 pins over; worst u_ingress/_4714_/A 0.2969 ns (at most 0.25), u_ingress/_4701_/A 0.2954 ns
   fail slew/func/TT: 61.58 ps (at most 60), u_pending_table/g_entry[1].entry_line_addr[44]$_DFF_P_/CLK; 2 of 7466 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - fifth run
   * - setup WNS at SS, inside the slice
     - +11.4 ps
     - +20.0 ps
   * - output setup at SS
     - met
     - +4.6 ps (``scan_out[1]``)
   * - hold WNS at FF
     - +4.3 ps
     - +0.8 ps
   * - data pins over the slew limit at SS
     - 21 (worst 286 ps)
     - 5 (worst 297 ps)
   * - clock pins over the slew limit at TT
     - 0
     - 2 (worst 61.6 ps against 60 ps)
   * - IR drop VDD / VSS
     - 0.73% / 0.67%
     - 0.73% / 0.67%
   * - mutants caught, all / control
     - 29/30, 18/20
     - 29/30, 18/20
   * - lines, branches covered
     - 99.2%, 99.0%
     - 99.2%, 99.0%

The slew repair at global route took the data misses from 21 pins to 5, but
what remains is worse. The two worst are single-load nets in ``u_ingress``
from a BUFx2 (already SLVT) beside the east pin edge at x 101 um to an
inverter at x 37 to 42 um, 85 um apart, with 31 fF of routed wire. Only a
larger driver or a buffer halfway fixes them, and the ECO changes flavours
only. The next build limits the length of a driven wire in
the placement and global-route repairs.

The two clock pins over 60 ps at TT are flops on one leaf net below the
clock gate of pending entry 1, driven by an LVT BUFx12 with five sinks. A faster flavour for the leaf buffer keeps the layout, so the
ECO can apply it to clock nets as it does to data nets. Neither fix has run.

Sixth whole run
---------------

The sixth build of the slice (flow of commit 3e64eb4, record "Slice clock
tree and routing", section "Sixth build") went through its ECO, GDS and
routed views and then ``signoff run --record`` whole at ``-j 10``. The first
run failed only on the pending rows of the fifth run's slew misses, which no
longer failed:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 319 s
           fail pending/slew/*: nothing fails under the pending row hmb_slice:electrical:slew/*: remove the row
   FAIL  clocks       16 of 17 items passed, 1013 s
           fail pending/slew/*: nothing fails under the pending row hmb_slice:clocks:slew/*: remove the row

.. image:: pictures/slice_final_6.png
   :width: 104

With both rows removed the second whole run (18 min) passed:

.. code-block:: text

   SIGNOFF PASS hmb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run
     - sixth run
   * - setup WNS at SS
     - +20.0 ps
     - +20.0 ps
   * - hold WNS at FF
     - +0.8 ps
     - +1.3 ps
   * - data pins over the slew limit at SS
     - 5 (worst 297 ps)
     - 0
   * - clock pins over the slew limit at TT
     - 2 (worst 61.6 ps)
     - 0
   * - IR drop VDD
     - 0.73%
     - 0.73%
   * - cell area, placed cells
     - 6,054.4 um²
     - 5,916.9 um², 38,231
   * - wire length
     - 348,088 um
     - 310,132 um
   * - power (workload)
     - 44.8 mW
     - 45.5 mW
   * - mutants caught, all / control
     - 29/30, 18/20
     - 29/30, 18/20
   * - lines, branches covered
     - 99.2%, 99.0%
     - 99.2%, 99.0%

The project's own checks on the sixth build: hold buffers 2.51% of cell area
and SLVT 18.7% of cells pass, and the scan shift simulation of the finished
database passes (8 chains of 932 and 933 flops). Utilization is 52.2%
against the 54% that the outline is to be sized for, so the check fails; the
outline is resized at RTL freeze.

Hold at FF passes by 1.3 ps only. Flat timing has shown hold inside a block
4 to 6 ps worse than the block alone, so flat timing on the next routed top
decides whether the slice needs more hold margin.

Open
----

* Utilization 52.2% against 54%, for the outline at RTL freeze.
* The supply ring's stacks on the pin edge are removed after routing. The
  power grid script should keep the ring off that edge in the first place,
  which changes the floorplan stage and so needs the slice routed again.
