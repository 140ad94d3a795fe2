Chixoy-HMB integration notes
============================

Chixoy-HMB goes to chip integration as one hard block, ``hmb_top``, with its
eight slices already placed and routed inside it. The processor places four
of these blocks, one for each x16 root port. The block is 308.016 x 626 um.
The fabric port is on the north edge, the link port on the south edge, and
the clocks, resets, register ring and scan pins are on the west edge. The
east edge carries no signal pin. The supply comes in from the chip's grid on
M9. What the ports do is specified in the Chixoy-HMB interface, and how the
block is built in the Chixoy-HMB plan. These notes give what the chip must
meet at the block's edges, with the figures of the last recorded build.

The block is handed over as the finished database, DEF, netlist and GDS of
``hmb_top`` (``build/hmb_top/6_final.*``, the slices' layouts merged into the
GDS), the routed slice's views (``build/hmb_slice/final``: LEF, Liberty and
SPEF at SS, TT and FF, netlist), and the constraints of both modes
(``constraints/hmb_top_func.sdc``, ``constraints/hmb_top_shift.sdc``). The
recorded runs built no LEF abstract, Liberty model or SPEF of ``hmb_top``
itself.

Runs quoted
-----------

Every figure below names the run that made it. The databases, logs and
reports read for these notes are those of the clean-checkout run, which
rebuilt the seventh slice and the eleventh top under the same stage keys and
gave the same sign-off and own-check figures.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - name
     - run
     - record
   * - slice 7
     - seventh slice build, flow of commit 44e43d6, RTL frozen at 5f5796d
     - run record "Slice outline and RTL freeze"
   * - top 11
     - eleventh top build with its ECO stage, flow of commit 6f8e3a1, on
       slice 7's views
     - run record "Top GDS and first whole sign-off", section "ECO route on
       the tenth build, and the eleventh build"
   * - clean checkout
     - ``make signoff`` from a clean clone of commit d1301bc, which rebuilt
       slice 7 and top 11
     - run record "Top GDS and first whole sign-off", section "make signoff
       from a clean checkout"

Every figure that names one of these runs is a measurement of that build,
and the next build will replace it. Figures without a run are set by the
specification or by the floorplan scripts. The recorded figures predate two
changes to the slice, its port budgets of 300 ps in and 220 ps out (250 and
150 ps before) and its M5 supply pins of 0.216 um (0.12 um before). Section
"Changes with the next build" lists these and the other changes known to
move the figures. Every timing and power figure
rests on the SRAM macro's typical-only Liberty view (with the 10% derate for
such views), and is an estimate in that respect.

Pins
----

The north, south and west edges each carry one line of pins. The north and
south pins are on M5 at every second track (0.096 um), 0.024 um wide and
reaching 0.3 um into the die. Both lines are centred on the die. Requests
lie west of the centre and responses east of it, so that southbound traffic
keeps to the west half of the spine and northbound traffic to the east half.
A position within two tracks of a supply shape on M5 near the edge is
skipped, which is why a window is longer than its pin count times the step.
The west pins are on M6 at every fourth track (0.256 um), 0.032 um wide and
0.3 um long, and skip positions within one track of an M6 supply shape near
the edge. ``core_clk`` sits at the middle of the channel between rows 2 and
3, where the H-tree trunk starts. The ring pins lie north of it, the reset
and scan pins south, and each group keeps four tracks clear of the clock.
All of this is placed by ``flow/hmb_top/pins.tcl``, which stops if a port
has no pin or an edge has too few tracks.

.. list-table:: Pins by edge, from the flow's pin report (clean checkout)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - first pin (um)
     - last pin (um)
     - tracks on the edge
     - tracks spanned
   * - north
     - M5
     - 1,165
     - x 94.380
     - x 213.612
     - 6,417
     - 2,486
   * - south
     - M5
     - 1,349
     - x 84.876
     - x 222.924
     - 6,417
     - 2,878
   * - west
     - M6
     - 119
     - y 307.344
     - y 350.608
     - 9,781
     - 675

The table by interface is printed by ``scripts/integration_pins.tcl`` from a
finished top database, and is to be printed again from every new build::

   TOP_ODB=build/hmb_top/6_final.odb openroad -no_init -no_splash -exit scripts/integration_pins.tcl

The one below is its output on the clean checkout's database. A window gives
the centres of the first and last pin along the edge, counted from the
die's south-west corner.

.. list-table:: Die signal pins, read from 6_final.odb
   :header-rows: 1

   * - edge
     - ports
     - layer
     - in
     - out
     - window along the edge (um)
     - step (um)
   * - north
     - ``fab_req_*``
     - M5
     - 636
     - 1
     - 94.380 to 159.468
     - 0.096
   * - north
     - ``fab_rsp_*``
     - M5
     - 1
     - 527
     - 159.564 to 213.612
     - 0.096
   * - south
     - ``m2s_req_*``
     - M5
     - 1
     - 67
     - 84.876 to 91.596
     - 0.096
   * - south
     - ``m2s_rwd_*``
     - M5
     - 1
     - 643
     - 91.692 to 157.740
     - 0.096
   * - south
     - ``m2s_birsp_*``
     - M5
     - 1
     - 17
     - 157.836 to 159.468
     - 0.096
   * - south
     - ``s2m_ndr_*``
     - M5
     - 20
     - 1
     - 159.564 to 161.484
     - 0.096
   * - south
     - ``s2m_drs_*``
     - M5
     - 533
     - 1
     - 161.580 to 216.492
     - 0.096
   * - south
     - ``s2m_bisnp_*``
     - M5
     - 63
     - 1
     - 216.588 to 222.924
     - 0.096
   * - west
     - ``scan_out``
     - M6
     - 0
     - 8
     - 307.344 to 309.392
     - 0.256
   * - west
     - ``scan_in``
     - M6
     - 8
     - 0
     - 309.648 to 312.208
     - 0.256
   * - west
     - ``scan_en``
     - M6
     - 1
     - 0
     - 312.464
     - -
   * - west
     - ``core_rst_n``
     - M6
     - 1
     - 0
     - 312.720
     - -
   * - west
     - ``core_clk``
     - M6
     - 1
     - 0
     - 312.976
     - -
   * - west
     - ``ring_clk``
     - M6
     - 1
     - 0
     - 313.232
     - -
   * - west
     - ``ring_rst_n``
     - M6
     - 1
     - 0
     - 313.488
     - -
   * - west
     - ``ring_in_*``
     - M6
     - 48
     - 1
     - 313.744 to 330.384
     - 0.256
   * - west
     - ``ring_out_*``
     - M6
     - 1
     - 48
     - 330.640 to 350.608
     - 0.256

The single pin in the other direction of each channel is its ``ready``. The
run record of top 11 gives the west line as 307.088 to 352.400 um for the
same 119 pins, which does not match the clean checkout's database. The
table above is the database's.

The north and south pins lie in the bands. The west pins lie over the edge
of slices 2 and 4 and the channel between them, on M6, which belongs to the
top. The chip reaches every pin on its own layer from outside the outline.

Clocks
------

``core_clk`` drives a single LVT BUFx24, the root of the H-tree, placed 2 um
inside the west edge at the pin's height. From there the tree reaches every
register of the top and one clock pin on the spine-facing edge of each
slice. ``ring_clk`` drives a tree that the tree builder builds from the pin,
with an LVT BUFx12 at its root, to the top's ring registers and the eight
slices' ``ring_clk`` pins. Both pins are timed with a BUFx4_ASAP7_75t_R
driving them, like every other input. The input capacitance of either pin
has not been measured.

The fabric and the link layer share ``core_clk`` synchronously with the
bridge. The die's port budgets count from the mean clock arrival at the
block's own port registers. A neighbour whose registers on the same paths
see ``core_clk`` at that mean keeps its whole 400 or 450 ps, and any
difference between the two arrivals comes out of the neighbour's share. The
specification caps the insertion delay at 590 ps to match the neighbours.

.. list-table:: Clock arrivals from the clock pins (top 11 with slice 7)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS
     - TT
     - FF
     - from
   * - ``core_clk``, mean at the port registers
     - 467.3 ps
     - 358.6 ps
     - 295.9 ps
     - sign-off
   * - ``core_clk``, port registers' largest distance from that mean (at
       most 50 ps)
     - 37.7 ps
     - 29.5 ps
     - 25.7 ps
     - sign-off
   * - ``core_clk``, earliest to latest flop (insertion delay at most
       590 ps)
     - 460.9 to 587.2 ps
     - not measured
     - 289.0 to 399.2 ps
     - flat timing
   * - ``core_clk``, SRAM macro clock pins
     - 485.2 to 513.5 ps
     - not measured
     - 334.3 to 361.2 ps
     - flat timing
   * - ``core_clk``, skew over 81,273 flops (at most 100 ps)
     - 126.4 ps
     - not measured
     - 110.2 ps
     - flat timing
   * - ``ring_clk``, mean at the port registers
     - 459.6 ps
     - 335.0 ps
     - 266.8 ps
     - sign-off
   * - ``ring_clk``, earliest to latest flop
     - 398.6 to 506.9 ps
     - not measured
     - 268.5 to 299.4 ps
     - flat timing
   * - ``ring_clk``, skew over 525 flops (at most 100 ps)
     - 108.3 ps
     - not measured
     - 30.9 ps
     - flat timing

"Sign-off" is the ``clocks`` check of the top's whole ``signoff run``, "flat
timing" the project's ``make own-flat-SS`` and ``own-flat-FF`` on
sign-off's netlists and extracted parasitics of both levels. The latest
``core_clk`` flop at both corners is a byte enable register in slice 3's
ingress, 2.8 ps inside the limit at SS. The latest ``core_clk`` arrival at a
slice's clock pin is 312.2 ps at SS, where the plan's budget was 273 ps
(Chixoy-HMB plan, section Clocking). The balance put two delay buffers on
each leaf, because in its first pass the slices' registers (pin arrival plus
the slice's own latency of 207.9 ps from its view) came 74 ps ahead of the
latest register group of the top.

Resets
------

Both resets are active low and asynchronous at the pins, and each must stay
low for at least four cycles of its own clock with that clock running
(Chixoy-HMB interface, section Resets). No ASAP7 scan flop has an
asynchronous reset, so both the assertion and the release are taken on clock
edges.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - pin
     - clock
     - synchronizer
     - after it
   * - ``core_rst_n``
     - ``core_clk``
     - ``u_reset_ctrl.u_core_reset_sync``, two flops (``hmb_reset_sync``)
     - one register stage in ``u_reset_ctrl`` to the slices' ``core_rst_n``,
       the ring stop and the top registers. The band units and relays take
       the synchronizer's output and register it themselves.
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``u_reset_ctrl.u_ring_reset_sync``, two flops (``hmb_reset_sync``)
     - one register stage in ``u_reset_ctrl`` to the slices' ``ring_rst_n``
       and the top's ring stop. The synchronized ring reset also crosses into
       ``core_clk`` through ``u_reset_ctrl.u_ring_state_sync``
       (``hmb_sync``, without a reset of its own) for the link tag
       generation.

The slices' reset ports are synchronous and are timed with the other slice
ports of their clock. Inside a slice the port registers take ``core_rst_n``
as it comes, and the rest of the slice a copy registered one cycle later.
At the die, a reset pin is bounded to 500 ps (``core_rst_n``) or 2.5 ns
(``ring_rst_n``) from the pin to the first synchronizer flop in the
functional mode, and to 5 ns in shift mode, with no hold check, because its
arrival has no relation to the clock. Ready rises within 16 cycles of the
release, and a transfer on the first cycle with ready high is taken
(Chixoy-HMB interface, section Resets).

The clock pin of the ring reset synchronizer's first stage reads 66.1 ps of
clock slew at TT against 60 ps (top 11 sign-off), and is open. In top 11 the
core reset synchronizer's first stage lies 21 um from its leaf buffer and
meets the limit.

Supply
------

The block's supply pins are its M9 straps. Each rail has 38 straps, 1.6 um
wide, running the full height of the die at an 8 um pitch, and VDD and VSS
alternate every 4 um. The chip's grid must reach every one of them. Below
M9, horizontal M8 straps of 1.0 um come in pairs, VSS 2 um below VDD. They
lie at an 8 um pitch over the bands, the spine and the channels, and at
4 um over the slices, with one pair straddling each slice's middle. Stacks of
at most eight via rows carry M8 down to the M5 supply pins of the slices and
to the top's own M5 straps. The geometry is set by ``flow/hmb_top/pdn.tcl``
and was read from the clean checkout's database.

.. list-table:: Supply straps at the die
   :header-rows: 1
   :widths: 10 12 18 40 20

   * - layer
     - rail
     - width (um)
     - position
     - role
   * - M9
     - VDD
     - 1.6
     - x = 10.408 + 8k um (left edge), k = 0 to 37, y 0 to 626 um
     - supply pin
   * - M9
     - VSS
     - 1.6
     - x = 6.408 + 8k um (left edge), k = 0 to 37, y 0 to 626 um
     - supply pin
   * - M8
     - VDD
     - 1.0
     - full width at y = 9.27, 17.27, 25.27, 169.27, 313.27, 457.27,
       601.27, 609.27, 617.27 um (lower edge), and over the spine and the
       slices between them
     - grid, ends at x 0 and 308.016 um are pin shapes
   * - M8
     - VSS
     - 1.0
     - full width at y = 7.27, 15.27, 23.27, 167.27, 311.27, 455.27,
       599.27, 607.27, 615.27, 623.27 um (lower edge), and over the spine
       and the slices between them
     - grid, ends at x 0 and 308.016 um are pin shapes

The full-width M8 straps are those of the bands and of the three channels.
The ends of the M1 and M2 rails also reach the west and east edges and are
pin shapes of the supply nets. The chip must keep its own shapes on M1, M2
and M8 clear of those edges, or join them on the same net.

.. list-table:: Supply current and static drop (top 11 with slice 7)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - limit
   * - power at TT, 0.70 V, workload run in the functional mode
     - 415.5 mW
     -
   * - of which the eight slices (45.5 mW each, slice 7 sign-off)
     - 364.0 mW
     -
   * - of which the top's own cells
     - 51.5 mW
     -
   * - current on each rail (power over 0.70 V)
     - about 0.59 A
     -
   * - current into one slice M5 supply pin
     - about 3.1 mA
     -
   * - drop in the top's grid, VDD (at ``u_slice_6``)
     - 2.22% (15.5 mV)
     - 1.5%
   * - drop in the top's grid, VSS (at ``u_slice_5``)
     - 2.22% (15.5 mV)
     - 1.5%
   * - drop in the slice's grid, VDD and VSS (slice 7)
     - 0.73%, 0.67%
     - 1.0%
   * - sum of both levels, VDD and VSS
     - 2.95%, 2.89%
     - 2.5%

The power and drops are sign-off's. The current per rail is derived here
from them. The current per slice pin comes from the drop study on the tenth
build, with the same slice (run record "Top GDS and first whole sign-off",
section "ECO route on the tenth build, and the eleventh build"). The
activity comes from the testbench's workload run without cell delays, so
glitch power is left out, and the SRAM macros count with their typical-only
view and the specification's 1.5 mW each. Sign-off holds every M9 strap at
the supply voltage over its whole length. The specification's 2.5% per rail
is shared between the block's two levels alone, so the drop in the chip's
grid down to the M9 straps comes on top of it. That drop has not been
analysed, and no current density limit has been checked.

Layers
------

The block uses every routing layer from M1 to M9 across its whole outline.
Its signals stop at M7 (sign-off's ``top_layer`` item on top 11 found no net
above it), and M8 and M9 carry only the supply. Only the kit's Pad layer,
above M9, holds nothing of the block. The chip's signals must therefore run
around the block. The requirements give M8 and M9 to the supply alone, so
the gaps between their straps are not offered to the chip's signals either.

.. list-table:: Layers of hmb_top (signal wire from top 11 sign-off)
   :header-rows: 1
   :widths: 10 60 30

   * - layer
     - contents
     - signal wire (um)
   * - M1
     - cell pins, supply rails at 0.54 um
     - 0
   * - M2
     - supply rails, signals
     - 189,363
   * - M3
     - signals
     - 866,378
   * - M4
     - signals
     - 312,213
   * - M5
     - signals, north and south pins, the top's 0.12 um straps at 5.4 um in
       the bands, spine and channels
     - 476,923
   * - M6
     - H-tree trunk and leaves, west pins, signals over the slices, pads of
       the supply stacks
     - 70,752
   * - M7
     - H-tree branches, signals over the slices
     - 168,438
   * - M8
     - supply straps
     - 0
   * - M9
     - supply straps, the supply pins
     - 0

Inside each slice outline the slice owns M1 to M5. Its pins are on M4 along
its spine-facing edge, and its supply pins are its M5 straps. Below M6 the
top's wires therefore stay in the bands, the spine and the channels, and its
signals cross the slices on M6 and M7 without dropping into them.

Port budgets at the die
-----------------------

The budgets are the specification's share of the cycle outside the block,
counted from the mean clock arrival at the block's port registers. Every
input is driven by a BUFx4_ASAP7_75t_R and every output loads 4 fF, with
250 ps as the transition limit. The chip must therefore place its first
buffer or register close to each output pin.

.. list-table:: Die port budgets
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - ports
     - clock
     - functional mode, in and out
     - shift mode, in and out
     - minimum delay
   * - ``fab_req_*``, ``fab_rsp_*``
     - ``core_clk``
     - 400 ps, 400 ps
     - 4.0 ns, 4.0 ns
     - 0
   * - ``m2s_*``, ``s2m_*``
     - ``core_clk``
     - 450 ps, 450 ps
     - 4.5 ns, 4.5 ns
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns, 2.5 ns
     - 5.0 ns, 5.0 ns
     - 0
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 300 ps, 300 ps
     - 5.0 ns, 2.0 ns
     - 0

In top 11 every output meets its budget. The worst output setup slack is
+33.9 ps at SS (``s2m_drs_ready``), and the worst output hold slack +115.2
ps at SS and +50.6 ps at FF (``m2s_req_tag[6]``). The worst hold path from an
input has +11.3 ps at SS (``fab_req_data[195]``). The worst setup slack from
an input was not read, because the worst setup paths of top 11 are inside
the block.

One set of slice port budgets holds in all eight positions. They are
internal to the block and only change what the top must meet between its
relays and the slice pins.

.. list-table:: Slice budgets on ``t2s_*``, ``s2t_*``, ``core_rst_n`` and scan
   :header-rows: 1

   * - figure
     - slice 7 and top 11
     - next build
     - needed (plan)
   * - input delay, maximum
     - 250 ps
     - 300 ps
     - 291 ps
   * - output delay, maximum
     - 150 ps
     - 220 ps
     - 213 ps
   * - output load
     - 36 fF
     - 48 fF
     - 48 fF (280 um of M5)
   * - input and output delay, minimum
     - 0 and 10 ps
     - 0 and 10 ps
     -

The needed figures are derived in the Chixoy-HMB plan, section Port budgets.
The ring ports of the slice keep 2.6 ns each way. Slice 7 and top 11 were
built on the old budgets, and every figure above that names them predates
the new ones.

Link partner
------------

The link layer and the device must meet the rules of the Chixoy-HMB
interface, sections Link partner, BISnp and Resets. For integration they
come to the following:

* Every channel transfers on an edge where ``valid`` and ``ready`` are both
  high. A ``valid`` is held with its payload until the transfer, and never
  waits for the other side's ``ready``.
* M2S Req and M2S RwD are accepted without waiting for any BIRsp.
* Every accepted request is completed, a MemRd with one DRS and a MemWr or
  MemWrPtl with one NDR Cmp, in any order, each with the tag of its request.
* ``s2m_ndr_ready``, ``s2m_drs_ready`` and ``s2m_bisnp_ready`` may fall,
  each on its own. A stalled DRS never holds up NDR or BISnp.
* The bridge never sends BIConflict. A second BISnp to a line whose first
  BISnp is still held for one of the line's requests is a protocol error,
  which the bridge answers at once and counts.
* The link layer shares the core reset with the bridge and drops its own
  transactions with it. Responses that the device still sends from before
  the reset carry an old generation and are dropped and counted.
* The link port gets 450 ps of each cycle outside the block, counted as
  above.

Scan
----

In shift mode ``scan_en`` is high, and the tester drives ``core_clk`` and
``ring_clk`` at 100 MHz from one source, in phase. In the functional mode
the chip must hold ``scan_en`` low. The die has eight chains. Chain k runs
from ``scan_in[k]`` through chain k of slices 0 to 7 and then through the
top's own chain k to ``scan_out[k]``. A lockup latch (DLLx1), open while its
clock is low, ends every segment, and the ring flops of each level form the
last segment of that level's chain 7 and shift on ``ring_clk``. The tester
strobes ``scan_out`` 2 ns ahead of the next rising edge.

.. list-table:: Scan chains (top 11 with slice 7)
   :header-rows: 1

   * - chain
     - die length
     - top segment
     - each slice
   * - 0
     - 10,232
     - 2,768
     - 933
   * - 1 to 5
     - 10,224
     - 2,768
     - 932
   * - 6
     - 10,223
     - 2,767
     - 932
   * - 7
     - 10,223
     - 2,767 (2,706 core, 61 ring)
     - 932 (874 core, 58 ring)

The lengths are those of the stitching reports of both levels in the clean
checkout. Its scan shift simulation of the die brought every bit back
through all eight chains (``SCAN PASS: 8 chains, 10488 cycles``). The
longest chain shifts in 102.3 us at 100 MHz. In shift mode the worst
``scan_out`` setup slack is +2.02 ns at SS (``scan_out[5]``, top 11
sign-off).

The H-tree script
-----------------

``flow/hmb_top/clock.tcl`` builds ``core_clk`` as an H-tree from the west
pin to the eight slice clock pins and the spine taps, then lets the tree
builder work below the taps, behind the clock gates and on ``ring_clk``, and
balances every group of registers to the latest one. It writes
``4_1_tree.odb``, which ``flow/hmb_top/clock_repair.tcl`` repairs at SS and
FF. The design reasons are in the Chixoy-HMB plan, section Clocking. This
section describes the script as it built top 11 (commit 6f8e3a1), and
notes what commit 4bc339e added.

Points and buffers
~~~~~~~~~~~~~~~~~~

Apart from the root's 2 um from the west edge, the script holds no
coordinate. Every point is read from the placed database:

* The trunk height is the centre of the ``core_clk`` pin's box, and the
  spine centre is half the die width.
* The slices are the instances whose master is a block. The script stops
  unless there are exactly eight and each one's ``core_clk`` is on the
  ``core_clk`` net.
* The eight slice clock pins are sorted by height and taken in pairs from
  the north, so that each pair is a row. A row point is the mean height of
  its pair, on the spine centre.
* The two half points are the means of rows 1 and 2 and of rows 3 and 4.
* The registers and clock gates still on ``core_clk`` fall into four zones,
  split at the two half points and at the trunk, and each zone belongs to
  one row point. Rows 1 and 4 take the bands.

The buffers are created at those points and legalized once, then fixed. A
clock gate whose registers spread over 150 um or more is split in two first,
one copy for each half, because the tree builder would otherwise clone it
and leave the clone without a tree.

.. list-table:: H-tree buffers, as placed in top 11
   :header-rows: 1
   :widths: 24 26 22 28

   * - buffer
     - cell
     - drives
     - centre (um)
   * - ``clock_root``
     - BUFx24_ASAP7_75t_L
     - trunk
     - (1.998, 313.065)
   * - ``clock_branch_north``, ``_south``
     - BUFx24_ASAP7_75t_L
     - branches
     - (154.008, 313.065), (154.008, 312.795)
   * - ``clock_row_1`` to ``_4``
     - BUFx16f_ASAP7_75t_L
     - row branches
     - x 154.008, y 457.245, 456.975, 169.155, 168.885
   * - ``clock_leaf_1w`` to ``_4e``
     - BUFx4f_ASAP7_75t_L
     - one slice pin each
     - 3 um inside the spine from the slice's pin
   * - ``clock_tap_1`` to ``_4``
     - BUFx12f_ASAP7_75t_L
     - the row's registers
     - at the row points
   * - ``clock_gate_tap_1`` to ``_4``
     - BUFx12f_ASAP7_75t_L
     - the row's clock gates
     - at the row points

The H-tree nets get double spacing on M6 and M7 and double width on M7, and
the global route keeps them on M6 and M7 as the only clock nets. After the
tree builder, each register or clock gate clock pin with more than 90 ps of
slew gets a BUFx4 half-way to its driver, and commit 4bc339e adds the
slices' ``ring_clk`` pins to that. The balance then adds chains of BUFx4
ahead of each register tap, each clock gate and all four leaves, in up to
six passes, until the mean arrival of every group meets the latest one. The
slices' group is the mean arrival at their pins plus the slice's own
latency. All eight leaves always get the same chain, so the balance cannot
correct a difference between slices, and the eight pins stay equal only as
far as the floorplan and the routes are symmetric. Until the thirteenth
build one leaf at the spine centre drove both slices of a row, and the
router put its west half on M4 and its east half on M2, which made the east
pins 7.6 to 9.0 ps later (run record "Ninth slice and thirteenth top").
Each slice now has its own leaf beside its pin, so that both 50 um legs
belong to the row net, which routes on M6. Commit 4bc339e adds one BUFx2 ahead of
each leaf when the slices end the passes more than half a BUFx2 stage (13.7
ps) under the target.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - input
     - use
   * - ``$BUILD_DIR/3_place.odb``
     - the placed top, with the slices and the ``core_clk`` pin
   * - slice SS timing view (``$SLICE_VIEWS/hmb_slice_ss.lib``)
     - the slice's own clock latency, the mean of its shortest and longest
       clock tree path
   * - ``SLICE_CLOCK_LATENCY`` (optional)
     - that latency in ps, in place of the view's
   * - ``constraints/hmb_top_func.sdc`` and the platform
     - clocks, libraries and wire parasitics for the arrivals

The script prints one line for each split clock gate, one for each row
(registers and clock gates in its zone), one for each pin that gets a
half-way buffer, the slice latency it used and one line for each balance
pass with its target, and since commit 4bc339e a line for the trim. It then
writes ``reports/4_cts_clock.txt`` with the
arrival at each slice pin, the mean at each group's registers and the
insertion delay, all at SS on placement parasitics.

In top 11 (its log in the clean checkout) three clock gates were split, the
rows held 98, 2,825, 1,049 and 199 registers and 1, 28, 26 and 6 clock
gates, and six clock gate pins got a half-way buffer. The slice latency was
207.9 ps. The passes read:

.. code-block:: text

   clock: pass 1, target 524.9 ps, slices 450.9 ps, 104 buffers added
   clock: pass 2, target 522.2 ps, slices 521.6 ps, 2 buffers added
   clock: pass 3, target 522.4 ps, slices 521.6 ps, 0 buffers added
   slice clock pins: min 313.4 ps, max 314.1 ps, spread 0.8 ps, 2 delay buffers on each leaf
   top registers: min 475.4 ps, max 538.1 ps
   delay buffers: 106

Arrival at the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed top the arrivals come from ``scripts/check_htree_spread.tcl``
(``make own-htree-SS``, ``own-htree-FF``), which reads sign-off's netlist
and extracted SPEF of the top with the slice's timing view of the same
corner, and fails when a driver lacks parasitics or the spread exceeds
15 ps.

.. list-table:: core_clk at the slice clock pins, top 11 extracted
   :header-rows: 1

   * - slice
     - row, column
     - orientation
     - pin (um)
     - SS (ps)
     - FF (ps)
   * - 0
     - 1, west
     - MX
     - (103.900, 529.020)
     - 296.6
     - 200.8
   * - 1
     - 1, east
     - R180
     - (204.116, 529.020)
     - 305.2
     - 209.4
   * - 2
     - 2, west
     - R0
     - (103.900, 385.020)
     - 304.1
     - 206.8
   * - 3
     - 2, east
     - MY
     - (204.116, 385.020)
     - 312.2
     - 214.8
   * - 4
     - 3, west
     - MX
     - (103.900, 241.020)
     - 301.7
     - 204.6
   * - 5
     - 3, east
     - R180
     - (204.116, 241.020)
     - 310.7
     - 213.5
   * - 6
     - 4, west
     - R0
     - (103.900, 97.020)
     - 300.1
     - 203.1
   * - 7
     - 4, east
     - MY
     - (204.116, 97.020)
     - 307.7
     - 210.7
   * - spread (at most 15 ps)
     -
     -
     -
     - 15.6
     - 14.0

The spread fails at SS by 0.6 ps and passes at FF. On placement parasitics,
at the clock-tree stage, the same pins were within 0.8 ps. In every row the
east slice is 7.6 to 9.0 ps later than the west one, at both corners. The
cause of that has not been read.

Another outline
~~~~~~~~~~~~~~~

The top's die follows the slice outline in the slice's LEF, and
``flow/hmb_top/pins.tcl`` puts ``core_clk`` at the middle of the channel
between rows 2 and 3 of whatever die results. The H-tree script reads all
its points from the placed database, so a new slice size or die needs no
change to it as long as:

* There are eight slices in four rows of two, and both slices of a row have
  their clock pins at one height (the east column is mirrored about the
  vertical axis).
* ``core_clk`` lies midway between the two half points and the spine is
  centred on the die, because only that symmetry keeps the eight pins
  equal.
* The slice keeps its clock pin at the middle of its spine-facing edge
  (67.02 um of 134 um in slice 7), so that flipped and unflipped rows give
  the same distances.

The split span (150 um), the slew limit for a half-way buffer (90 ps), the
trim stage (27.4 ps, measured on the twelfth top trial) and the buffer cells
are fixed values, and a much larger die would need them looked at again. Any
other number of slices or rows stops the script or needs new code.

Changes with the next build
---------------------------

These are known to move the figures of slice 7 and top 11:

* The slice's core port budgets go from 250 ps in and 150 ps out to 300 ps
  and 220 ps, with 48 fF on each output.
* The slice's M5 supply pins go from 0.12 um to 0.216 um. An estimate on the
  top's grid with 0.216 um pins gave 1.11% (VDD) and 1.12% (VSS) for the
  top, against 2.22% (run record "Top GDS and first whole sign-off", section
  "Slice supply pin width, an estimate on the top's grid"). It is not a
  sign-off figure, and the slice has not been rebuilt with them.
* Commit 4bc339e keeps the late-ready output stages' word select in one
  register copy per 64 bits, so the scan chains and cell counts change. It
  also adds half-way clock buffers on the slices' ``ring_clk`` pins (up to
  359.8 ps of slew in top 11), a BUFx2 trim on the four H-tree leaves, and
  new ECO margins with hold repair across the two clocks. These were built
  only through global routing, in the twelfth top (setup -0.4 ps at SS, 130
  units of overflow, run record "Top GDS and first whole sign-off", section
  "Twelfth top, a trial through global routing"), so their effect on the
  arrivals and the spread is not measured.

All clock arrivals, insertion delays, skews, slews, slacks, drops and power
figures above will change with them, and the pin table is to be printed
again from the new database.

Not run and open
----------------

The block is not signed off. In the clean checkout the top's whole
``signoff run`` passes 23 checks, DRC and equivalence among them, and the
slice's passes 27. These items stay open:

* Setup -27.0 ps at SS on 38 endpoints behind the link egress's RwD grant
  register, and hold -14.2 ps at FF in shift mode at the ring stop's request
  synchronizer (top 11).
* 19 pins over 250 ps of slew at SS, the eight slices' ``ring_clk`` pins
  (284.5 to 359.8 ps) among them, and two clock pins over 60 ps at TT
  (top 11).
* 14 router violations after the ECO route, of which 4 are shorts between
  signal nets that LVS finds too (top 11).
* The top's drop of 2.22% on each rail against 1.5% (top 11).
* ``core_clk`` skew of 126.4 ps at SS and 110.2 ps at FF, ``ring_clk`` skew
  of 108.3 ps at SS, and the H-tree spread of 15.6 ps at SS (top 11).
* The slice's one slew pin, 287.5 ps at SS (slice 7).

These were not run or not built:

* A LEF abstract, Liberty model or SPEF of ``hmb_top``.
* Timing, drop or DRC of the block in any orientation but its own, or next
  to a neighbour.
* An analysis of the chip's grid down to the M9 straps, and any current
  density limit.
* Flat clock arrivals at TT, and the clock pins' input capacitance.
* DRC on the whole die. The deck ran on 391 of the die's 1,953 windows, as
  sign-off draws them. ASAP7 has no LVS deck, so LVS traced the metal to
  the cells' pins without extracting devices, and did not look inside the
  slices.
