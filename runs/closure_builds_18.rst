Eighteenth top: the ECO's own nets, its port reference and the budgets
======================================================================

The seventeenth top (RTL of commit 50b27a4) missed setup at SS by more than
the sixteenth (-43.8 against -23.7 ps), its ``core_clk`` skew rose to
137.4 ps, and the top's part of the slice port budgets grew. The RTL of
that build was not the cause. We read the layout and the ECO stage's log,
changed the ECO stage (commit ab434d8), and ran it again from the
seventeenth top's first route (``5_route.odb``), then the ECO route, the
swap stage and the GDS. The placement, the clock trees and the first route
are those of the seventeenth top, and the slice did not change.

Causes
------

The setup misses all came from ``m2s_req_ready``. Its pin sits on the
south edge and the M2S Req port stage 240 um north of it. The ECO's
``repair_design`` had put a BUFx2 (``wire74324``) 23 um from the pin, and
that buffer drove the remaining 130 um of wire (28.6 fF, 143 ps of slew at
sign-off). The ECO's log shows why it was happy with that:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   ss setup wns 29.0 ps, hold wns 4.2 ps

The ECO read extracted parasitics for the routed nets, but the nets that
its repairs made had no parasitics at all, so the repair timed the new
buffers with no wire. The estimate of that path was at least 92 ps better
than what sign-off read on the new route.

The ECO also read the constraints before the parasitics. The port delays
count from the register nearest the mean clock arrival, and without
parasitics that choice was ``u_relay_rows_1_2/line_word_n[106]``, whose
arrival on the finished layout is 513.8 ps. Sign-off chose a register at 494.5 ps, so
the ECO timed the inputs 19.3 ps late and the outputs 19.3 ps early. The
swap stage did the same.

The latest register of the die was the first stage of the core reset
synchronizer (567.2 ps at SS; the next was 543.1 ps). Placement had put it
at the west reset pin, 70 um from its second stage, and the clock stage
gave it two relay buffers for slew.

The worst port budget paths at SS run from relay registers through an
INVx1 and four RVT placement buffers to slice 7 (inputs), and from slice 6
through two RVT buffers into the relay logic (outputs). At FF the short
outputs of the budget are slice output pins wired straight to relay
registers, with no cell on the top's side.

Changes to the ECO stage
------------------------

* Every net gets a placement estimate under the extracted parasitics, so
  that the repairs estimate the nets that they make. The global router's
  incremental mode has to be started before the estimate, since
  ``repair_design`` stops with EST-0104 the other way round.
* The constraints are read after the parasitics, in the ECO and in the
  swap stage. The ECO's reference is now
  ``u_relay_rows_3_4/lane_data_n[507]`` at 489.3 ps.
* The link and fabric ports get 40 ps of extra external delay in the
  repair only.
* A synchronizer first stage more than 20 um from its second stage is moved
  beside it and clocked from the same net, and the relay buffers that clocked
  it alone are removed. Only the core reset synchronizer qualified.
* The slice output hold budget is read at FF with the slices' mean clock
  latency behind their pins (138.5 ps, calibrated against the flat check on
  the seventeenth top). A position with at most 40 short pins is brought to
  14 ps, every other pin to -8 ps, with BUFx2 chains on the top's side.
* In the swap stage, the RVT cells on the worst setup path through each
  slice port whose top's part is over 680 ps (inputs) or 600 ps (outputs)
  take the LVT flavour, where they keep 20 ps of hold slack at FF.

Runs
----

``make top-final`` on commit ab434d8 (ECO at 12 threads, 4 minutes):

.. code-block:: text

   eco: u_reset_ctrl.u_core_reset_sync.first_stage$_DFF_P_ moved 70.0 um to u_reset_ctrl.u_core_reset_sync.rst_n$_DFF_P_,
        clocked by clock_relay_net_160275, relays removed: clock_relay_1360466 clock_relay_060288
   eco: port delays of core_clk count from u_relay_rows_3_4/lane_data_n[507]$_DFF_P_/CLK at 489.3 ps
   ss setup wns -79.3 ps, hold wns -31.2 ps          (ports with 40 ps added)
   [INFO RSZ-0038] Inserted 430 buffers in 330 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 332 hold buffers.
   eco: u_slice_1 output hold budget, 7 of 377 pins under 10 ps, worst -1.8 ps, target 14 ps
   eco: u_slice_2 output hold budget, 335 of 377 pins under 10 ps, worst -31.5 ps, target -8 ps
   eco: output hold budgets, 465 buffers ahead of 380 slice pins, 0 left for setup ()
   ss setup wns -39.3 ps, hold wns 6.2 ps            (ports with 40 ps added)
   ff setup wns 131.4 ps, hold wns 3.0 ps

The setup repair left seven endpoints under its margin, the worst the
enable of the RwD port's output gate at -39.3 ps with the 40 ps added. The
hold repair's log counts 332 insertions; the database has 938 more cells
named ``hold`` than the clock stage left. The ECO route took 49 minutes
(passes 0 to 4 at 31,564; 5,979; 4,606; 138; 0 violations, peak 33.6 GB).
The swap stage, on the new route's parasitics:

.. code-block:: text

   ss setup wns -1.5 ps, hold wns 6.1 ps
   ff setup wns 197.7 ps, hold wns -3.8 ps
   eco swap: setup round 1, 3 paths under 10 ps, 10 cells to L
   eco swap: port budget round 1, inputs 715.1 ps, outputs 650.1 ps, 10 pins over the targets, 32 cells to L
   eco swap: port budgets after the swaps, inputs 677.4 ps, outputs 600.1 ps
   ss setup wns 8.7 ps, hold wns 6.1 ps

.. image:: pictures/top_final_18.png
   :width: 240

Sign-off
--------

``signoff run signoff/hmb_top.toml --record`` whole at ``-j 8`` on commit
ab434d8, 48 minutes. The pending rows still carried the seventeenth top's
figures:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 792 s
           fail pending/shorts: nothing fails under the pending row hmb_top:lvs:shorts: remove the row
   OPEN  electrical   7 of 13 items passed, 803 s
           fail slew/func/SS: 5 pins over; worst u_fab_ingress/port_fields[161]$_DFF_P_/D 0.3105 ns (at most 0.25)
   OPEN  slack        28 of 30 items passed, 806 s
           fail hold/func/FF: -0.003775 ns (at least 0), u_link_egress/u_rwd_port.g_late.out_word_n[217]$_DFF_P_/QN
                to u_link_egress/u_rwd_port.g_late.g_skid[0].word[217]$_DFF_P_/SI; 6 of 49479 endpoints miss
   PASS  clocks       16 of 16 items passed, 2247 s
   PASS  ir           2 of 2 items passed, 2367 s
   FAIL  routing      5 of 6 items passed, 2552 s
           fail pending/*: nothing fails under the pending row hmb_top:routing:*: remove the row
   OPEN  drc          3 of 4 items passed, 2876 s
   SIGNOFF FAIL hmb_top (not signed off): 24 passed; failed: routing, lvs; open: drc, slack, electrical

Setup passes at SS (+9.0 ps). The router and LVS found nothing, so their two
rows were removed and the other rows given this build's figures. The
five slew pins are the D pin of ``u_fab_ingress/port_fields[161]`` (310.5
ps), three ``fab_req_data`` input buffers and the ``ring_out_data[30]``
output buffer. Of the six hold misses, the five in the report are scan
hops: two into the RwD port stage's skid registers (-3.8 and -2.8 ps), one
in ``u_link_ingress`` and two in the relays of rows 3 and 4. M4.W.3 is unchanged at 281 markers. The figures (``runs/signoff.csv``):
setup +9.0 ps, hold -3.8 ps, 2,085,100 um of wire, 14,878 um2 of cells,
417.5 mW. The slice's sign-off was not run again.

With the rows changed, ``signoff run signoff/hmb_top.toml --only
lvs,routing,slack,electrical,drc`` in a folder of its own (36 minutes):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 577 s
   OPEN  electrical   7 of 13 items passed, 581 s
   OPEN  slack        28 of 30 items passed, 582 s
   PASS  routing      5 of 5 items passed, 988 s
   OPEN  drc          3 of 4 items passed, 2142 s

Own checks and scan
-------------------

``make own-checks`` on the sign-off netlists and parasitics:

.. code-block:: text

   FAIL flat setup SS: WNS -28.2 ps, TNS -220.5 ps (limit 0)
   FAIL flat hold SS: WNS -14.3 ps, TNS -78.4 ps (limit 0)
   PASS insertion delay SS: core_clk 539.9 ps at u_relay_rows_3_4/response_word_n[53]$_DFF_P_/CLK (limit 590.0 ps)
   FAIL skew SS: core_clk 109.9 ps, ... u_slice_1/u_pending_table/g_entry[29].entry_line[2]$_DFF_P_/CLK
        to u_relay_rows_3_4/response_word_n[53]$_DFF_P_/CLK (limit 100.0 ps)
   PASS skew SS: ring_clk 55.9 ps (limit 100.0 ps)
   FAIL flat hold FF: WNS -3.8 ps, TNS -10.0 ps (limit 0)
   PASS skew FF: core_clk 75.7 ps (limit 100.0 ps)
   PASS h-tree spread SS: 11.2 ps over 8 slice clock pins, limit 15 ps
   PASS hold buffers hmb_top: 7.34% of cell area (14981 buffers, 465 of them from the ECO, 1092.1 of 14878.3 um2), limit under 8%
   PASS ir sum: worst 1.74%, VDD 1.74% (top 1.15 + slice 0.60), VSS 1.66% (top 1.21 + slice 0.45), limit 2.5% per rail
   PASS xcheck: 0 unknown control outputs in 400 cycles after reset (limit 0)

The port budgets, top's part, worst pin of any position:

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - sixteenth top
     - seventeenth top
     - eighteenth top
   * - inputs at SS
     - 300 ps
     - 698.5 ps
     - 716.6 ps
     - 682.0 ps (slice 7)
   * - outputs at SS
     - 220 ps
     - 614.4 ps
     - 640.3 ps
     - 596.0 ps (slice 6)
   * - output hold at FF
     - 10 ps
     - -16.2 ps, six positions short
     - -30.1 ps, seven short
     - -9.7 ps (slice 2), six short

Slice 6 reads 3.7 ps at FF, under the 14 ps that the ECO aimed at, so it
is still short. The scan shift (``make scan-top`` on both final databases)
passes, 8 chains in 10,568 cycles.

Against the earlier builds
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - sixteenth top
     - seventeenth top
     - eighteenth top
   * - top setup at SS (sign-off)
     - -23.7 ps
     - -43.8 ps
     - +9.0 ps
   * - top hold at FF (sign-off)
     - -10.2 ps
     - -7.2 ps
     - -3.8 ps
   * - ``core_clk`` skew at SS
     - 128.9 ps
     - 137.4 ps
     - 109.9 ps
   * - insertion delay at SS
     - 559.8 ps
     - 567.2 ps
     - 539.9 ps
   * - slew over 250 ps at SS
     - 24 pins, 399.4 ps
     - 29 pins, 407.6 ps
     - 5 pins, 310.5 ps
   * - router violations
     - 18
     - 1
     - 0
   * - M4.W.3, M7.W.3
     - 257, 2
     - 281, 0
     - 281, 0
   * - flat setup at SS
     - -30.8 ps
     - -27.5 ps
     - -28.2 ps
   * - flat hold at SS, FF
     - -15.6, -10.2 ps
     - -12.9, -7.2 ps
     - -14.3, -3.8 ps
   * - hold buffers
     - 6.83%
     - 7.17%
     - 7.34%

Flat setup and flat hold at SS are 0.7 and 1.4 ps worse than on the
seventeenth top. The flat setup path runs from ``snoop_addr[17]`` of the
relays into slice 0 and passes in the top's own timing with the slice's
views. The flat hold path is the input ``fab_req_data[122]`` into
``u_fab_ingress``. We did not work on either.

Not run on this build: ``make handoff``, and ``make signoff`` from a clean
checkout.
