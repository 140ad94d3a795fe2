Flat timing estimate
====================

The top is not routed yet, so flat timing on extracted parasitics cannot run.
``make own-flat-estimate`` runs the flat timing script on the top's netlist
and placement parasitics from its clock-tree database (the second clock tree
of the run record "Top clock tree"), with the eight slices as the routed
netlist and its extracted SPEF (``read_spef -path`` for each instance). The
top's wires, the H-tree's among them, take the platform's estimate, which
puts clock wires at about 51 ohm/um against 19 ohm/um on M5. These figures
are estimates and no sign-off result.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - setup WNS
     - -145.2 ps
     - +93.6 ps
     - 0
   * - hold WNS
     - -43.5 ps
     - -145.5 ps
     - 0
   * - insertion delay, latest flop
     - 894.9 ps
     - 619.0 ps
     - 590 ps
   * - skew over 81,301 flops, ``core_clk``
     - 242.1 ps
     - 145.8 ps
     - 100 ps
   * - skew over 525 flops, ``ring_clk``
     - 305.8 ps
     - 287.8 ps
     - 100 ps

The latest flop is in slice 0's ingress beat group, behind its clock gate.
The late clock path of a neighbouring ungated flop at SS shows where the time
goes. It reaches the slice pin at about 480 ps, where the clock-tree stage
read 305.6 ps with its own wire setting, and then spends 340 ps in the
slice's tree. The gated beat groups add about 75 ps more.

.. code-block:: text

    35.7 ^ clock_root_buffer/Y (BUFx24_ASAP7_75t_L)
   190.2 ^ clock_branch_north_buffer/Y (BUFx24_ASAP7_75t_L)
   326.3 ^ clock_row_1_buffer/Y (BUFx16f_ASAP7_75t_L)
   412.3 ^ clock_delay_5649545/Y (BUFx4_ASAP7_75t_R)
   450.9 ^ clock_delay_5749546/Y (BUFx4_ASAP7_75t_R)
   479.7 ^ clock_leaf_1_buffer/Y (BUFx16f_ASAP7_75t_L)
   562.3 ^ u_slice_0/delaybuf_9_core_clk/Y (BUFx12_ASAP7_75t_R)
   597.8 ^ u_slice_0/clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_R)
   819.6 ^ u_slice_0/clkbuf_leaf_100_core_clk_regs/Y (BUFx8_ASAP7_75t_R)
   820.0 ^ u_slice_0/u_ingress/dat_in_be[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Both halves miss the plan's budgets (273 ps to the slice pin, 289 ps in the
slice). The H-tree figure rests on the estimated wire RC and needs the routed
top; the slice's figure is extracted. The slice tree is the first fix: the
gated ingress beat groups are 256 flops each, spread over 86 um, and the tree
builder pads the ungated branches to match them. The hold misses at FF are
mostly on paths into the slices, where the slice's own tree is later than
its view says.

With corrected slice views
--------------------------

The slice's routed views had been written without their extracted
parasitics loaded, so the slow view gave a clock tree path of 149.8 to
251.3 ps where the routed tree takes 233.9 to 350.8 ps, and the H-tree was
balanced to a slice latency of 200.6 ps. With the views written again from
the SPEF (commit 46e5cd6) the top's clock tree was rebuilt on the same
placement in a scratch folder: the tree balances to 292.3 ps, the leaves
need no delay buffers, and the slice pins sit at 241.8 to 243.2 ps (setup
-0.2 ps after repair, 2,882 hold buffers). ``make own-flat-estimate`` on that
database gave at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - tree on the corrected views
   * - skew over all flops, ``core_clk``
     - 242.1 ps
     - 133.0 ps
   * - insertion delay, latest flop
     - 894.9 ps
     - 816.4 ps
   * - hold WNS
     - -43.5 ps
     - -45.2 ps
   * - setup WNS
     - -145.2 ps
     - -490.4 ps

The skew halves, because the spine's registers now meet the slices' own
trees. The setup figure is dominated by one kind of path, relay 1-2's snoop
address into slice 0, where a hold buffer at the slice's input takes
1,040 ps under the slew that the estimated top wire gives at the pin. The
clock tree stage read 330 ps of slew at such a pin, over the 250 ps limit, so
the top's repair does not yet hold the slew at the slice pins.

On the fifth slice build
------------------------

``make own-flat-estimate`` ran again on the top's clock-tree database of the
run record "Top clock tree", section "Sparse rail vias and the first routed
top" (flow of commit eed970a), with the fifth slice build's routed views and
SPEF. The H-tree reaches the slice pins at 280.6 to 281.7 ps there, and the
slice's slow view gives 228.0 ps inside.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - setup WNS
     - -140.6 ps
     - +18.0 ps
     - 0
   * - hold WNS
     - -93.8 ps
     - -130.5 ps (TNS -139,288 ps)
     - 0
   * - insertion delay, latest flop
     - 787.0 ps (``u_reset_ctrl`` reset synchronizer)
     - 589.4 ps
     - 590 ps
   * - skew over all flops, ``core_clk``
     - 172.8 ps
     - 144.2 ps
     - 100 ps
   * - skew, ``ring_clk``
     - 217.1 ps
     - 248.5 ps
     - 100 ps

The latest flop at SS is now a top register, not a slice flop; the slice
tree of the fifth build ends at 304.7 ps (flow report on its extracted
parasitics). These figures rest on the platform's clock-wire estimate for
the H-tree and are estimates, not sign-off results.

Open
----

* Flat timing on the routed top's extracted parasitics, at both corners.
* Slew at the slice pins from the top's long nets (330 ps at the clock tree
  stage), which the top's repair must hold to 250 ps.
* ``ring_clk`` skew of about 300 ps between the top's ring stop and the
  slices' ring stops. The ring's crossings are bounded by ``set_max_delay``
  and its hops have 2.5 ns budgets, but the skew target covers it too.
