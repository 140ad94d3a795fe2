Twelfth slice and sixteenth top
===============================

Layouts of the RTL of commit e0b3bc5 with two flow changes: the slice's ECO
puts relays ahead of flop clock pins over the sign-off's clock slew limit
(commit 02fdf21), and the top's clock gates get a buffer per cluster in
place of the tree builder's trees (commit f00fe4a).

Clock gate trees at the top
---------------------------

``make top-place`` (5 threads) on the eleventh slice's final views placed the
top again; the clock stage was then run on copies of that placement, with a
print of each group's mean arrival ahead of the balance (slow corner,
placement parasitics).

With the tree builder's trees for the gate taps' nets (flow of commit
84127db), the gates' clock pins came to 241.0 to 431.6 ps, and 15 of them got a
relay for over 90 ps of slew, although most of those gates lay within 30 um
of their row point. The registers behind the latest gates set the balance
target 76.8 ps above the slices' own mean arrival (499.6 ps):

.. code-block:: text

   u_link_ingress/u_drs_load_gate.u_icg            512 mean 576.4  CLK 431.6 GCLK 469.6 at 180 11
   u_relay_rows_3_4/slot[1].u_answer_low_gate.u_icg 256 mean 567.0  CLK 412.1 GCLK 446.5 at 154 226
   u_relay_rows_3_4/slot[0].u_answer_high_gate.u_icg 256 mean 566.6 CLK 412.9 GCLK 446.6 at 156 227
   clock_tap_3_buffer                              1121 mean 447.6  (ungated registers)
   slices                                          pin 250.4 + latency 249.2

Each gate tap now drives one BUFx12f for each cluster of up to four gates
within 20 um, at the cluster's centre, and that buffer drives its gates. A
split gate is first moved to the centre of the registers it keeps. The
tree builder had moved ``u_link_ingress/u_drs_load_gate``'s gate from the
row 3 point (158.5, 248.7 um) to (180.3, 10.5 um), beside its registers at
the south edge, after its buffer had been placed at the row point (208.4 ps
of slew at its clock pin on that trial). On the same placement:

.. code-block:: text

   gate clock pins 259.5 to 321.0 ps, none over 90 ps of slew
   u_relay_rows_1_2/u_line_word_gate.u_icg         315 mean 507.0  CLK 315.1 GCLK 344.3
   clock: pass 1, target 507.0 ps, slices 499.6 ps, 82 buffers added
   clock: pass 2, target 507.7 ps, slices 497.7 ps, 0 buffers added
   top registers: min 475.3 ps, max 564.9 ps
   slice clock pins: min 248.2 ps, max 248.7 ps, spread 0.5 ps, 0 delay buffers on each leaf

With the slice's latest flop at 307.5 ps, its registers reach about
556 ps, against 645 ps on the fifteenth top.

The twelfth slice: clock relays in the ECO
------------------------------------------

The eleventh slice's first route (its ``5_2_route.odb``, flow of commit
7530673) went through the ECO stage of commit 02fdf21 and on to its final
views, ``make SLICE=build/hmb_slice_r THREADS=10 slice-final`` in a folder
of its own. At the ECO's start, with every corner loaded, eight flop clock
pins on three clock nets read over 60 ps of slew; the next worst read
46.7 ps. Each net got one relay:

.. code-block:: text

   eco: 1 flop clock pins of clknet_leaf_28_u_ingress/g_slot[0].g_beat[1].beat_clk over 60.0 ps of slew (worst 98.7 ps), relay at 71.084 101.657
   eco: 1 flop clock pins of clknet_leaf_29_u_ingress/g_slot[1].g_beat[1].beat_clk over 60.0 ps of slew (worst 136.5 ps), relay at 69.869 102.737
   eco: 6 flop clock pins of clknet_3_1_0_u_pending_table/g_entry[20].entry_clk over 60.0 ps of slew (worst 127.6 ps), relay at 64.779 59.919
   eco: 3 clock relays
   eco: 1214 cells changed flavour, 3 cells new or resized

The three new cells took the slice through the ECO route on the ECO's
guides: 54 minutes at 10 threads to 0 violations, peak 13.9 GB. On the new
route's parasitics setup read +11.6 ps, and 27 threshold swaps took it to
+22.4 ps:

.. code-block:: text

   stage 6_final
   setup wns 22.4 ps, tns 0.0 ps
   cells 42135, cell area 6280.8 um2, macro area 1170.4 um2, core 13686.8 um2
   utilization 54.4%
   core_clk registers 7407 mean 249.6 min 228.8 max 306.5
   ring_clk registers 59 mean 59.4 min 58.2 max 60.0

Own checks on its final database:

.. code-block:: text

   PASS hold buffers hmb_slice: 4.99% of cell area (3042 buffers, 0 of them from the ECO, 310.5 of 6228.0 um2), limit under 8%
   PASS vt mix hmb_slice: SLVT 18.2% of 40324 cells (LVT 23.0%, RVT 58.8%), limit 25%
   PASS slice utilization: 54.4% (cells 6280.8 um2, macros 1170.4 um2, core 13686.8 um2), target 54% +/- 1.0 points
   SCAN PASS: 8 chains, 1189 cycles

(the last from ``make scan-slice`` with ``SCAN_SLICE_NETLIST`` set to the
final database; chains of 933 and 932 flops).

A whole ``signoff run signoff/hmb_slice.toml --record`` at ``-j 4`` on a
checkout of commit f00fe4a failed only the clocks check's pending item:
nothing failed under the row for the clock slew miss any more, so the row
was removed (commit b0278c9). That run left lock out (not applicable, since
that checkout had no lock beside it).
With the row removed, the same whole run at ``-j 4`` on a checkout of
commit b0278c9, beside the lock:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  routing      6 of 6 items passed, 446 s
   PASS  electrical   19 of 19 items passed, 727 s
   PASS  slack        36 of 36 items passed, 730 s
   PASS  ir           2 of 2 items passed, 831 s
   PASS  clocks       16 of 16 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1234 s
   SIGNOFF PASS hmb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +22.4 ps at SS, hold +12.0 ps at FF, worst flop clock
slew 43.4 ps at TT (``u_pending_table/g_entry[29].entry_line_addr[39]``),
core_clk skew 71.8 ps, port register skew 26.6 ps, drop 0.60% of VDD,
330,913 um of wire, 0 router violations, 45.8 mW. ``runs/signoff.csv``
holds them. This build is the one that the README's slice figures come
from.

.. image:: pictures/slice_final_12.png
   :width: 240
