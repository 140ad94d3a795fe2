Top placement
=============

The top was synthesized with ``hmb_slice`` as a hard block from the slice's
placed Liberty view, floorplanned on the 270 x 594 um die with the eight
slices in two columns (the east column mirrored), and placed at 1.0 GHz with
the slice's views (``make top``). Synthesis gave 52,305 cells, 51,036 without
buffers and ties, with 18,357 flops, against the plan's estimate of 16,000.

.. image:: pictures/top_place.png
   :width: 200

Slices are grey. The two spine relays (rows 1-2 pink, rows 3-4 cyan) hold most
of the top's cells, and the band units sit at the north and south edges.

Worst path
----------

Placed WNS at SS was -475 ps and TNS -994.5 ns. The worst paths all cross from
one relay to the other without a register: the line arbiter of relay 1-2
selects one of its four slices' RwD lines (about 640 bits), the line crosses
the 272 um between the relays, passes relay 3-4's merge and ends in the M2S
RwD output port register.

.. code-block:: text

   Startpoint: u_relay_rows_1_2/u_line_arbiter.pointer[1]$_SDFFE_PN0P_
   Endpoint: u_link_egress/u_rwd_port.out_data[599]$_DFF_P_
    104.6 ^ u_relay_rows_1_2/u_line_arbiter.pointer[1]$_SDFFE_PN0P_/QN
    636.1 ^ u_relay_rows_1_2/place22982/Y (BUFx6f_ASAP7_75t_L)
    933.2 v u_relay_rows_3_4/place21744/Y (BUFx6f_ASAP7_75t_L)
   1349.1 v u_relay_rows_3_4/_19289_/Y (NAND2x1_ASAP7_75t_L)
   1421.7 v u_link_egress/u_rwd_port.out_data[599]$_DFF_P_/D
   -475.1   slack (VIOLATED)

The RTL folded the merge registers of the shared buses into the output port
stages to save about 1,200 flops, and the handshake between the relays is a
combinational valid and ready over the same distance. That cannot meet 1 ns
at this distance. The fix is a register at the far relay's output on each
shared bus and registered flow control between the relays; the request path
of rows 1 and 2 has the spare cycle for it in the latency table of the plan.

Second placement and congestion
-------------------------------

A second placement with port buffers (``buffer_ports``) ahead of repair gave
WNS -387.6 ps after repair and -483.0 ps after detailed placement, TNS
-1,113.7 ns over about 3,900 endpoints, at 84,355 placed cells. The violating
endpoints fall into four groups:

.. list-table::
   :header-rows: 1

   * - path group
     - endpoints
     - worst (ps)
   * - relay 1-2 to the M2S RwD port register, through relay 3-4
     - 1,374
     - -483
   * - relay 3-4 to the fabric response port register, through relay 1-2
     - 1,052
     - -433
   * - relay 1-2 line arbiter pointer, through relay 3-4 and back
     - not counted
     - -388
   * - relay beat select to ``t2s_dat`` (one flop fanning out to about 300
       mux cells)
     - about 1,200
     - -263 to -374

A global route for congestion (two rip-up rounds, clock nets left out) ended
with 770,660 overflow (M3 287k, M5 249k, M7 169k, M6 43k, M4 15k, M2 7k), in
the spine and in strips about 20 um wide over the slices beside it. Up to
7,886 nets cross one horizontal cut of the spine, against 3,981 vertical tracks
on M3, M5 and M7 and the plan's estimate of about 2,600 signals per cut. The
spine must be widened or carry fewer signals per cut, and the plan's track
table must be redone from the netlist.

Third placement, restructured spine
-----------------------------------

The relays now register their outputs on every shared bus, and the readies
between relays and bands are registered with a skid entry. Synthesis gave
40,677 logic cells with 20,822 registers. The same floorplan and placement
scripts gave 73,378 placed cells, 12,894 um² of cell area, and WNS -56.2 ps
with TNS -130 ps over 10 endpoints, all inside relay 3-4. The worst path is
the response arbiter's grant fanning out to the 529-bit response register
through a select.

.. image:: pictures/top_place_3.png
   :width: 200

.. code-block:: text

   Startpoint: u_relay_rows_3_4/u_response_arbiter.grant[3]$_SDFF_PN0_
   Endpoint: u_relay_rows_3_4/response_word_n[256]$_DFF_P_
    356.7 ^ u_relay_rows_3_4/_12385_/Y (NAND2x1_ASAP7_75t_L)   fanout 14
    645.9 ^ u_relay_rows_3_4/wire33214/Y (BUFx24_ASAP7_75t_R)   fanout 64
    963.5 ^ u_relay_rows_3_4/response_word_n[256]$_DFF_P_/D
    -56.2   slack (VIOLATED)

Global routing still overflows, by about 457,000, nearly all on M3, M5 and M7
in the spine, while M7 as a whole is about 31% used. Counting the nets whose
pins span each horizontal cut gives the following, against the plan's
estimate of about 4,200 at the worst cut.

.. list-table::
   :header-rows: 1

   * - cut y (um)
     - nets
     - of them with a slice pin
   * - 150 (row 4, relay 3-4)
     - 5,425
     - 1,381
   * - 200 (row 3, relay 3-4)
     - 6,795
     - 1,435
   * - 297 (middle channel)
     - 4,313
     - 333
   * - 400 (row 2, relay 1-2)
     - 5,211
     - 1,354
   * - 450 (row 1, relay 1-2)
     - 4,355
     - 1,383

The relays are fenced to 60 x 100 um, where the buses of four slices and the
shared buses all end, and the data pins of rows 1 and 3 sit at the far end of
their slices from the relay. Both are floorplan questions, taken up in the
next run.

Fourth placement, wider spine and flipped rows
----------------------------------------------

Rows 1 and 3 are now placed flipped north-south (MX in the west column, R180
in the east), so that their data pins face their relay, and the relay regions
span the middle 80% of the y range of their slices' pins across the full
spine. The spine is 100 um wide, from the cut count of the first of these
runs: 64.2 vertical tracks per um on M3, M5 and M7 in the spine and about
3,245 on M7 over the slices give, at 70% use, at least 90 um for the worst
cut of about 6,300 nets. The die is 308.016 x 594 um with the 104 x 126 um
slice view of that time. All runs used the same netlist as the third
placement, except that the last one has its scan chains stitched.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - rows 1 and 3
     - placed WNS / TNS (ps)
     - overflow
     - worst cut (nets)
   * - third placement
     - 62
     - as rows 2 and 4
     - -56.2 / -130
     - 457,002
     - 7,042
   * - flipped
     - 62
     - flipped
     - -0.2 / -0.2
     - 232,753
     - 6,134
   * - flipped, wide
     - 100
     - flipped
     - +2.8 / 0
     - 1,481
     - 6,336
   * - flipped, wide, scan stitched
     - 100
     - flipped
     - +14.3 / 0
     - 582
     - 6,116

.. image:: pictures/top_place_4.png
   :width: 240

The last run placed 71,511 cells with 12,950.7 um² of cell area and 20,822
scan flops in eight chains. Its overflow is M6 341, M7 98, M5 69, M3 53, M4 20
and M2 1. M7 over the slices is still little used, because global routing
sees M6 there at about 61% of nominal: the via stacks from the M8 straps to
the slices' M5 straps cut every M6 track under an M8 strap, so few nets can
turn out of the spine.

Fifth placement, on the 104 x 134 um slice
------------------------------------------

With the slice's outline at 104 x 134 um the die becomes 308.016 x 626 um. The
top was placed again from a clean checkout of commit b8ec351 (``make
top-place`` after ``make ci``), so that its figures belong to the committed
flow. Placed WNS is +1.1 ps with TNS 0 at SS, 76,476 cells with 13,478 um² of
cell area, and global routing overflows by 431 (M6 282, M7 72, M5 37, M3 24,
M4 16), against 582 on the 594 um die. The worst path stays inside relay 1-2,
from its line arbiter's grant to its line register.

.. image:: pictures/top_place_5.png
   :width: 240

.. code-block:: text

   Startpoint: u_relay_rows_1_2/u_line_arbiter.grant[0]$_SDFF_PN0_
   Endpoint: u_relay_rows_1_2/line_word_n[381]$_DFF_P_
                               1.1   slack (MET)

Sixth placement, band readies registered
-----------------------------------------

The RTL of commit 9ac3180 registers the band readies of the RwD and fabric
response ports in each relay (see the plan, section Out of the slices), which
adds 5,018 logic cells (45,695). The top was placed with the flow of commit
d9060a1 on the routed slice's views (``make top-cts``, 8 threads). Placed WNS
is +0.8 ps with TNS 0 at SS, 80,976 cells with 14,031.8 um² of cell area, and
global routing overflows by 604 (M6 240, M5 221, M7 123, M3 16, M4 4). The
worst path is the scan hop out of slice 7 (+112.1 ps); every functional path
has positive slack.

.. image:: pictures/top_cts_6.png
   :width: 240

The band units have no region, so placement draws their port registers into
the spine toward the relays: the ``fab_rsp_`` port register sits about
160 um from its pins. The longest placed runs of each spine hop are in the
plan, section Latency.

Open
----

* The power grid's via stacks over the slices block M6; removing some needs
  an IR check first.
