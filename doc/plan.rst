Chixoy-HMB plan
===============

Chixoy-HMB is the CXL host memory bridge of one x16 root port. It takes line
reads and writes from the coherent fabric, sends them to a CXL.mem device as
M2S requests, returns read data and write completions to the fabric, and
answers the back-invalidate snoops (BISnp) of the device. It runs on one 1.0
GHz core clock that is shared with the fabric and the link layer, accepts one
request per cycle and moves a 64-byte line per cycle in each direction. What
the ports and registers do is specified in the Chixoy-HMB interface document.
This plan describes how the bridge is built.

Line addresses are hashed over eight identical slices. The slice
(``hmb_slice``) is hardened once and placed eight times, in two columns of four
on either side of a vertical spine. Each slice owns the ordering, link tags,
BISnp conflict check and write merging for its share of the lines. The top
(``hmb_top``) fills the spine and two bands along the north and south edges. It
steers requests to slices, arbitrates slice output onto the link, routes
responses back by tag, broadcasts snoops and gathers their results, and carries
the register ring.

Units
-----

.. list-table:: Top units
   :header-rows: 1
   :widths: 24 22 54

   * - unit
     - placed in
     - job
   * - ``hmb_fab_ingress``
     - north band
     - fabric request port register, address hash, steering by request credit
       and, for writes, by the beat token
   * - ``hmb_fab_egress``
     - north band
     - ``fab_rsp_`` port register, taking fabric responses from both relays
   * - ``hmb_link_egress``
     - south band
     - M2S Req and M2S RwD port registers, taking headers and write lines
       from both relays, link tag and write opcode
   * - ``hmb_link_ingress``
     - south band
     - generation check, routing of S2M NDR and DRS to slices by tag, DRS
       steering by response credit and the beat token
   * - ``hmb_bisnp``
     - south band
     - snoop broadcast, gather of slice results, BIRsp arbitration
   * - ``hmb_spine_relay``
     - spine, two instances
     - one register stage for a pair of slice rows on every spine bus, beat
       split, line assembly and the relay's own output registers toward the
       bands
   * - ``hmb_ring_stop``
     - spine, mid-height
     - ring node of the top

.. list-table:: Slice units
   :header-rows: 1
   :widths: 24 76

   * - unit
     - job
   * - ``hmb_slice_ingress``
     - port registers for the ``t2s_`` channels, request queue of two, credit
       return
   * - ``hmb_tag_pool``
     - free list of pending entry indices
   * - ``hmb_pending_table``
     - E entries (address, fabric id, kind, state, next pointer, line index,
       held BITag)
   * - ``hmb_conflict_check``
     - compares each BISnp with every entry in one cycle
   * - ``hmb_write_merge``
     - 32 lines with byte valids in five ``hmb_sram_64x64``, with its own free
       list of lines
   * - ``hmb_slice_egress``
     - arbitration onto the ``s2t_`` channels, port registers
   * - ``hmb_ring_stop``
     - ring node and registers of the slice

The wrappers ``hmb_sram_64x64``, ``hmb_clock_gate``, ``hmb_sync`` and
``hmb_reset_sync`` hold all macros, clock gates, synchronizers and reset
synchronizers, at both levels.

Operation
---------

Read
~~~~

We follow a read of line 0x1C5. The fabric port register in the north band
takes the request, and the hash folds the address into slice 2 (the XOR fold is
given in the Chixoy-HMB interface, section Ports). Slice 2 sits in row 2 of the
west column. Steering puts the request on the shared request bus only while
slice 2 has a request credit. Relay 1-2 takes it off the bus and drives the
header into the slice on ``t2s_req_``.

The slice allocates a pending entry from its tag pool, say entry 17, and
compares the line with the chain tails. With nothing else pending for the line,
the entry is a head and is issued on the next edge as a MemRd header on
``s2t_req_``. Relay 1-2 keeps the header in its slot for slice 2, then moves it
into its own M2S Req header register, which drives a bus straight to the M2S
Req port register in the south band. On the way out the top adds the slice and
the generation to the entry index, which makes the tag ``{generation[6:0],
slice[2:0], entry[5:0]}``. In generation 3 this read goes out with tag 0x0691.

The DRS comes back with the same tag. The south band checks the generation,
strips it with the slice number, and sends the header with entry 17 and the
line northward on the DRS bus. Relay 3-4 passes it on, and relay 1-2 splits the
line into two response beats for slice 2. The slice retires entry 17, releases
the next entry of the chain if there is one, and returns the data as a read
response of two beats. Relay 1-2 assembles them into a line in its fabric
response register, and the ``fab_rsp_`` port register in the north band takes
it from there.

Write
~~~~~

A write reaches its slice the same way, with its data and byte enables on the
request bus and two request beats on ``t2s_dat_``, but the steer sends it only
while it holds the beat token (see Spine). The slice takes a line of the
write-merge buffer from the free list of the buffer and stores the line index
in the entry. It writes the valid row of the line whole from the byte enables,
then writes each beat into the four data macros under those enables. As soon as
the data are in the buffer the slice sends the write completion, which makes
the write posted.

The entry is issued when it heads its chain and the merge-pending bit of its
line is clear. The drain reads the two data rows and then the valid row, and
sends the header with two request beats that carry the byte valids. The line is
freed once it has drained. The relay assembles the two beats into a line in its
RwD register, and the south band sends MemWr when all 64 valids are set and
MemWrPtl otherwise. The NDR Cmp retires the entry and releases its successor.

Merging needs no read-modify-write. Data are written under the byte enables,
and valid bits are set by a masked write of ones, because the macros have a
per-bit write mask.

Requests to one line
~~~~~~~~~~~~~~~~~~~~

Requests to one line form a chain in arrival order. A new request is compared
with the tail entry of every line. On a match it is allocated as blocked and
becomes the new tail, and the old tail points to it. Only the head of a chain
is issued, which keeps at most one request per line at the device. When the
head retires, its successor is released. A tail that retires in the same cycle
counts as absent, and the new request is then allocated as a head.

A write merges into the chain tail of its line only if the tail is an unissued
write that is not selected for issue or released in that cycle. Otherwise it is
allocated as a new blocked tail. A merge sets the line's merge-pending bit,
which holds issue for the line until the beats and valid bits of the merging
write are written. The slice takes no write request while another write's
beats are being written, and the bit clears on the edge that writes the second
beat, so the bit only holds issue and never turns a write away.

For example, W1 to line A waits behind read R0. W2 to line A arrives, finds W1
as an unissued tail, and merges into W1's line. W3 to line A arrives one cycle
later, while W2's beats are still being written. It waits at the slice's
request port until they are written, and then merges into W1's line as well.

BISnp
~~~~~

The south band takes a BISnp into its port register and broadcasts it northward
on the snoop bus. Relay 1-2 passes it to its four slices, and relay 3-4 holds
it one cycle longer before passing it to its own, so that all eight slices
see it in the same cycle. Each slice compares the line with the address of
each of its pending entries in one cycle.
An entry that an S2M response in the input register of the slice retires in the
same cycle does not count. Each slice answers with a result two cycles after
the snoop reached its pins.

.. list-table:: Snoop results
   :header-rows: 1
   :widths: 12 52 36

   * - result
     - condition in the slice
     - BIRsp
   * - miss
     - no posted write and no entry in flight for the line
     - at once, unless another slice holds it
   * - held
     - the line has a posted write or an entry in flight, and the BITag is
       stored in the youngest such entry
     - when that entry retires
   * - error
     - the line already holds a BITag
     - at once, and counted

Only the slice that owns the line can hold a snoop. The relays carry one held
bit per slice south to the band, which answers at once unless one of the eight
bits is set. If no slice holds the snoop, the BIRspI (opcode 0) goes out with
the BITag that the south band kept from the snoop. A held BITag comes back on
``s2t_snp_release`` when its entry retires. The entry stays allocated until
that release has been sent, because the release waits for a credit and the
entry is the only place that keeps the BITag.

For example, read R0 of line A is in flight and write W1 of line A is posted
behind it. A BISnp of A stores its BITag in W1. R0 retires, W1 issues and gets
its NDR, and only then is the BIRsp sent. The device therefore sees W1's data
before it gets the BIRsp. Reads that wait in a chain do not hold a snoop,
because the device has not seen them.

Generation
~~~~~~~~~~

The top keeps a seven-bit generation count in the core domain. It advances by
one when a core reset ends while the ring reset is not asserted, and it is
cleared while both resets are asserted. A response whose tag carries another
generation is dropped at the top and counted. The slices do not see the
generation.

The south band also keeps one bit per link tag for each request at the device,
with the request's kind: 288 entries of two bits. A bit is set on the edge after
the M2S Req or RwD port transfers the request, and cleared when a response that
fits it is judged. Each response is judged in the cycle after its transfer, and
the port register keeps that verdict while the response waits for a credit or
the beat token. A response that fits no request at the device, such as a DRS
for a write or an answer to an entry whose request still waits at the M2S port,
goes on to its slice with an opcode that the slice drops and counts (see the
Chixoy-HMB interface, section Link partner). Judging at the slice alone was
not enough. There an entry counts as issued as soon as the slice sends it, and
an NDR, which never waits for the beat token, can retire a write and free its
entry while a DRS with that write's tag still waits in the south band.

Spine
-----

The spine carries all buses between the bands and the slices. Each bus gets one
register stage per pair of slice rows. Relay 1-2 sits in the channel between
rows 1 and 2 and serves slices 0 to 3. Relay 3-4 sits in the channel between
rows 3 and 4 and serves slices 4 to 7. A relay per row would put four register
stages on the longest way in each direction and break both latency bounds
(finding 13 of the Chixoy-HMB design review).

The 256-bit buses of each slice end at its relay, and every spine bus leaves a
relay from a register. Two shared buses carry a whole line per cycle through
both relays: fabric requests southward from the north band, and DRS lines
northward from the south band. Each relay takes the lines for its four slices off them
and splits each into two beats. In the other direction a relay collects the
output of its four slices in three output registers of its own, for M2S Req
headers, RwD lines and fabric responses. These drive their buses straight to
the port registers in the bands, so the output buses of relay 1-2 run past
relay 3-4 to the south band, and those of relay 3-4 past relay 1-2 to the
north band.

.. list-table:: Spine buses
   :header-rows: 1
   :widths: 18 10 40 10 22

   * - bus
     - direction
     - fields
     - width
     - runs
   * - request
     - south
     - valid, slice, write, id, addr, data, be, delay
     - 640
     - north band to relay 1-2 to relay 3-4
   * - DRS
     - north
     - valid, slice, entry, opcode, poison, delay, data
     - 527
     - south band to relay 3-4 to relay 1-2
   * - NDR
     - north
     - valid, slice, entry, opcode
     - 13
     - south band to relay 3-4 to relay 1-2
   * - snoop
     - north
     - valid, bitag, addr
     - 59
     - south band to relay 3-4 to relay 1-2
   * - M2S Req header, one per relay
     - south
     - valid, more, slice, entry, addr, and ready back
     - 58
     - each relay to the south band
   * - RwD, one per relay
     - south
     - valid, more, slice, entry, addr, data, be, and ready back
     - 634
     - each relay to the south band
   * - fabric response, one per relay
     - north
     - valid, more, id, write, error, data, and ready back
     - 529
     - each relay to the north band
   * - held
     - south
     - one bit per slice
     - 4, then 8
     - relay 1-2 to relay 3-4 to south band
   * - release
     - south
     - valid and BITag per slice
     - 52, then 104
     - relay 1-2 to relay 3-4 to south band
   * - request credits
     - north
     - one per slice
     - 4, then 8
     - relay 3-4 to relay 1-2 to north band
   * - response credits
     - south
     - one per slice
     - 4, then 8
     - relay 1-2 to relay 3-4 to south band
   * - release credits
     - north
     - one per slice
     - 8, then 4
     - south band to relay 3-4 to relay 1-2
   * - beat token
     - both
     - request and token of each holder
     - 4
     - north band to both relays to south band

Wide registers in the relays and bands hold their words inverted, because the
ASAP7 scan flops have only a QN output. A bus or a slice pin then takes QN
directly, with no inverter on each bit. The line halves, output registers and
port registers load through ``hmb_clock_gate`` rather than through hold muxes.

Into the slices
~~~~~~~~~~~~~~~

Each relay has a single line register that serves both the request bus and the
DRS bus, so only one of them may carry data at a time. A beat token decides
which. The steer in the north band and the link ingress in the south band each
hold one side of it (``hmb_beat_owner``), and the request for the token and the
token itself pass both relays, one register per relay. The holder hands the
token over when the other side asks and it has nothing it can send, or once it
has sent for a fixed number of cycles while asked (32 for the steer and 256 for
the link ingress, which favours read data). Each relay follows the token in a
register of its own, so the select of its line register comes from a local
flop. A change of holder leaves the data path idle for about seven cycles,
while the request and the token each cross both relays. Read requests and NDRs
carry no data and never wait for the token.

Two lane registers per relay, one per slice column, drive the ``t2s_dat_``
ports, so the two slices of a column share one beat path. The first beat of a
line is loaded into its lane register from the bus on the edge that loads the
line register, and the second beat one cycle later from the line register. The
first beat therefore reaches the slice together with the header. A line that
follows the previous line of its lane by one cycle is sent with the delay bit
set, and its beats use the lane one cycle later. The steer and the link
ingress keep a count of the booked cycles of each of the four lanes and hold a
line while its lane is booked for the next two cycles. A lane then carries one
line every two cycles, and lines to the two slices of a column are spaced like
lines to one slice.

Flow control into the slices is by credit. The steer holds the request credits
of all eight slices and the link ingress their DRS credits, so the request and
DRS buses never stall and need no ready between the relays. Credit returns
from the slices, held bits and releases cross each relay through a register.
The relay drives every ``t2s_`` pin straight from a register, except that
``t2s_rsp_`` selects between the DRS and NDR header registers, which the link
ingress never sends to one slice in the same cycle.

Out of the slices
~~~~~~~~~~~~~~~~~

For each of its slices a relay keeps one M2S item (a MemRd header, or a write
line assembled from its two beats) and one fabric response (a write completion,
or a read line assembled from its two beats). A round-robin arbiter for each
output register chooses among the four slices. Its grant is a register,
decided a cycle early, because it selects words of up to 631 bits. An output
register loads when it is empty or when the band takes its word in the same
cycle, and its valid comes with a "more" bit that tells the band that another
slice waits behind it. The fabric response bus carries write completions as
well as read lines, because ``fab_rsp_`` takes one response per cycle of
either kind.

Each port register in the bands (``hmb_output_stage``) takes words from both
relays over valid and ready, with the ready held in a register of the band.
From the valid and more bits of the two relays it works out which of them will
hold a word when its grant comes due, alternates between them when both will,
and raises the ready of the one it picks. A word is handed over in a cycle in
which its valid and ready are both high.

The M2S Req port works one cycle ahead. Its relays see the ready in the cycle
in which it is raised, and a word that arrives while the pins stall waits in
one skid register. The RwD and fabric response ports carry whole lines, and
their readies would otherwise reach the clock gates and the wide selects of a
relay across the die in one cycle. Their relays register the ready before
use, so these ports grant two cycles ahead and keep two skid registers, a
queue for the words already granted when the pins stall. The "more" field of
a relay has three bits for this: an item waits behind the output register, a
line has its first beat in, and there are two or more of these. A relay that
is sure to have a word gets the grant first, and one that may have a word only
when the other is not sure. The skid registers load whenever a word may arrive
and they are the tail, and the queue state records whether the word was kept,
so only the port register's clock gate sees the pins. Every path across the
spine therefore starts at a register and ends at one after at most the load
logic of the receiving side.

The relays return the slices' output credits. A slice gets its request credit
back on ``t2s_credit_req`` when its write line enters the RwD register, and
for a MemRd only when the band has taken the header. A DRS that waits for its
slice's response credit stalls the whole DRS channel, so the MemRds of one
slice must not reach the link closer together than the slice can take their
DRSs. The credit for a fabric response comes back on ``t2s_credit_rsp`` when the
response enters the fabric response register. The south band returns the
credits for held-snoop releases through both relays.

Latency
-------

Latency is counted from the edge e0 that transfers a request into the input
port register, with no contention. A register listed in cycle k is loaded at
edge e0 + k - 1, and the output transfer takes place at the end of the last
cycle. The bounds themselves are given in the Chixoy-HMB interface, section
Latency and throughput.

.. list-table:: Fabric read to MemRd, to a slice in row 4
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - register loaded
     - unit
   * - 1
     - north port register
     - ``hmb_fab_ingress``
   * - 2
     - hash and steer
     - ``hmb_fab_ingress``
   * - 3
     - relay 1-2
     - ``hmb_spine_relay``
   * - 4
     - relay 3-4
     - ``hmb_spine_relay``
   * - 5
     - slice input register
     - ``hmb_slice_ingress``
   * - 6
     - allocation
     - ``hmb_pending_table``
   * - 7
     - issue into the slice output register
     - ``hmb_slice_egress``
   * - 8
     - relay 3-4, the slice's M2S item
     - ``hmb_spine_relay``
   * - 9
     - relay 3-4, M2S Req header register (round robin over its slices)
     - ``hmb_spine_relay``
   * - 10
     - output port register, MemRd transferred on ``m2s_req`` at e0 + 10
     - ``hmb_link_egress``

A slice in row 1 or 2 reaches its input register one cycle earlier, and the
header register of relay 1-2 drives the south band's port register directly,
so its MemRd is transferred at e0 + 9. Rows 3 and 4 set the bound of 10
cycles.

.. list-table:: BISnp to BIRsp, from a slice in row 1
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - register loaded
     - unit
   * - 1
     - south port register
     - ``hmb_bisnp``
   * - 2
     - relay 3-4
     - ``hmb_spine_relay``
   * - 3
     - relay 1-2
     - ``hmb_spine_relay``
   * - 4
     - slice input register
     - ``hmb_slice_ingress``
   * - 5
     - conflict check result
     - ``hmb_conflict_check``
   * - 6
     - relay 1-2
     - ``hmb_spine_relay``
   * - 7
     - relay 3-4
     - ``hmb_spine_relay``
   * - 8
     - gather and decision
     - ``hmb_bisnp``
   * - 9
     - output port register, BIRsp transferred on ``m2s_birsp`` at e0 + 9
     - ``hmb_bisnp``

The decision needs the results of all eight slices. Relay 3-4 holds the snoop
for one more register before its own slices, so all eight check it in cycle 5.
On the way back the held bits of rows 3 and 4 get one more register in the
gather, to meet those of rows 1 and 2 that pass relay 3-4. The decision is made
in cycle 8, at the limit.

Neither path has a spare cycle left for the farthest slices. The second relay
stage took the cycle that was held in reserve, and any further stage on these
paths would break a bound. Each hop must therefore close in one cycle of wire.
On the floorplan the relays are centred on their channels at y = 457 and
y = 169, and the bands on y = 611 and y = 15. A band is then 154 um from the
nearer relay, the relays are 288 um apart, and a relay's output registers are
442 um from the far band, with the band's ready coming back over the same
distance.

Placement moves the registers away from these centres. In the sixth
placement of the run record "Top placement" each relay was still spread over a
region 169 um tall that spanned the spine, and the band units' port registers
were drawn into the spine toward the relays. The table gives the longest run
of each hop in that placement, as the Manhattan distance from the output pin
of the launching register to the data pin of the capturing one. The relays
have since lost their regions (see "Floorplan" below). On a scratch placement
without them the longest runs were 254 um from the north band to relay 1-2,
336 um between the relays, 391 um from relay 1-2 to the link egress and
174 um for a band's ready back to the far relay (run record "Spine
congestion").

.. list-table:: Spine hops
   :header-rows: 1
   :widths: 30 14 14 42

   * - hop
     - floorplan (um)
     - placed (um)
     - longest placed run
   * - band to the nearer relay
     - 154
     - 198
     - north band steer to relay 1-2
   * - relay to relay
     - 288
     - 409
     - request header, relay 1-2 to relay 3-4
   * - relay output register to the far band
     - 442
     - 332
     - relay 3-4 to the ``fab_rsp_`` port register
   * - band ready back to the far relay
     - 442
     - 246
     - ``fab_rsp_`` ready to relay 3-4

No hand estimate covers these lengths, so placed timing of the top decides
them. The sixth placement met every hop at SS on this die, at +0.8 ps WNS, and
kept +0.3 ps after the clock tree.

Pending table size
------------------

The pending entries per slice (E, ``hmb_pkg::PENDING_ENTRIES``) must cover the
time that an entry is held at the full request rate. Requests stream over
sequential lines, and the hash sends one request in eight to each slice.
By Little's law a slice then holds L/8 entries, where L is the entry lifetime
in cycles, and the full rate needs 8E of at least L.

We count the lifetime from allocation until the entry can be allocated again,
with the device answering 250 cycles after it accepts a request. The cycles
inside the bridge come from the latency tables above.

.. list-table:: Entry lifetime of a read
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - rows 1 and 2
     - rows 3 and 4
   * - allocation to MemRd transferred
     - 5
     - 5
   * - device
     - 250
     - 250
   * - DRS transferred to retirement in the slice
     - 4
     - 3
   * - retirement to the next allocation of the entry
     - 1
     - 1
   * - lifetime
     - 260
     - 259

A write is held seven cycles longer (267 in rows 1 and 2), because it reaches
M2S RwD 16 cycles after the fabric port takes it, against 9 for a read to the
same rows. Its beats must be written before it can issue, the drain takes three
macro reads, and the relay must collect both beats before the line can leave.

.. list-table:: Rate against E, for the longest lifetimes
   :header-rows: 1

   * - E
     - 8E
     - reads, bytes per cycle
     - writes, bytes per cycle
   * - 32
     - 256
     - 63.0
     - 61.4
   * - 33
     - 264
     - 64
     - 63.3
   * - 34
     - 272
     - 64
     - 64
   * - 36
     - 288
     - 64
     - 64

E = 34 is the smallest value that holds the full rate for writes, and it has
only 2% to spare. We plan E = 36, which leaves 8% over the write lifetime (21
cycles). That covers cycles lost to changes of the beat token and to lanes
shared by two slices, write beats and DRS beats competing for one slice data
bus, and entries kept for a held snoop until their release is sent. The index
stays six bits wide for any E up to 40, and an entry costs about 330 cells (89
register bits and its address comparator). Going from 34 to 36 entries costs
about 660 cells.

The workload run of the testbench confirms the choice. With E = 36 it measures
the rates below, against the specification's limit of 63 bytes per cycle. It
does not measure the entry lifetime itself.

.. list-table:: Measured sizing figures
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - read lifetime, cycles
     - 260
     - not measured
   * - ``FIGURE read_bytes_per_cycle``
     - 64
     - 64.00
   * - ``FIGURE write_bytes_per_cycle``
     - 64
     - 63.78

Slice boundary
--------------

Every slice port is registered inside the slice, and flow control across the
boundary uses credits, so no combinational path crosses the slice edge. A
credit is a one-cycle pulse that returns one slot. Each class of traffic has
its own credits, and the reset value of every credit counter is the slot count
in ``hmb_pkg``.

.. list-table:: Top to slice
   :header-rows: 1
   :widths: 22 78

   * - channel
     - rule
   * - ``t2s_req_``
     - A request header, sent only with a request credit. The top starts with
       ``T2S_REQ_SLOTS`` credits per slice, and the slice returns one on
       ``s2t_credit_req`` when a slot of its request queue is free again.
   * - ``t2s_dat_``
     - One 256-bit beat per cycle. ``t2s_dat_rsp`` is 0 for write data and 1
       for DRS data. A write header is followed by exactly two request beats
       (bytes 0 to 31, then 32 to 63), and a DRS header by two response beats.
       Beats of one class come in the order of their headers, and the first
       beat comes in the header's cycle or later. ``t2s_dat_be`` is zero on
       response beats.
   * - ``t2s_rsp_``
     - One S2M response header per cycle, routed by tag, with the entry index
       from ``tag[5:0]``. A DRS is sent only with a response credit. The top
       starts with ``T2S_RSP_LINES`` of them per slice, and the slice returns
       one on ``s2t_credit_rsp`` when a response line has left the slice. An
       NDR needs no credit.
   * - ``t2s_snp_``
     - A BISnp, broadcast to all slices in the same cycle. The slice always
       accepts it and answers on ``s2t_snp_valid`` exactly two cycles after
       it was presented (input register, then the check into the result
       register).
   * - ``t2s_credit_req``, ``_rsp``, ``_snp``
     - Credits for the slice's outputs, as below.

.. list-table:: Slice to top
   :header-rows: 1
   :widths: 22 78

   * - channel
     - rule
   * - ``s2t_req_``
     - An M2S header, either a MemRd (``s2t_req_write`` low) or a drained
       write line (high). It is sent only with one of ``S2T_REQ_CREDITS``
       credits, which the top returns on ``t2s_credit_req``. A write header is
       followed by two request beats on ``s2t_dat_`` with the line's byte
       valids in ``s2t_dat_be``. The top sends MemWr when all 64 are set and
       MemWrPtl otherwise.
   * - ``s2t_dat_``
     - One beat per cycle, with the class and order rules of ``t2s_dat_``.
       Response beats carry read data.
   * - ``s2t_rsp_``
     - A fabric response header, sent only with one of ``S2T_RSP_CREDITS``
       credits (returned on ``t2s_credit_rsp``). A read response is followed
       by two response beats, and a write completion has none.
   * - ``s2t_snp_``
     - ``s2t_snp_valid`` with ``s2t_snp_result`` (miss, held or error)
       answers each snoop. ``s2t_snp_release`` with ``s2t_snp_bitag`` is a
       held BIRsp that is now due. It is sent only with one of
       ``S2T_SNP_CREDITS`` credits (returned on ``t2s_credit_snp``). Both may
       be high in one cycle.

The link tag leaves the slice as a six-bit entry index. The top adds the slice
number and the generation on the way out and removes them on the way in, so all
eight slices are identical. The ring uses hop counts rather than node numbers
for the same reason.

A read is allocated on the edge after the one that takes its header into the
slice's input register. Its MemRd header is loaded into the slice's output
register on the edge after that, when nothing else competes.

Port budgets
~~~~~~~~~~~~

One set of budgets holds in all eight positions. It is derived from the relay
registers at the far end of the longest run, from a slice's ``t2s_`` or
``s2t_`` pins to the registers of its relay. The farthest of these pins lie
114.5 um along the edge from the middle of the relay's channel, because the
scan and ring pins take the far end of the edge. The relay regions of the
earlier builds reached 84.3 um past the middle of the channel and spanned the
spine, up to 99 um across from the slice edge, so on that floorplan no run
exceeded 114.5 + 84.3 + 99 = 298 um. Global placement without the regions put
the relays closer to their slices, and the longest run from a slice pin
straight to a relay register fell from 206 to 103 um (run record "Spine
congestion"). In the sixth placement of the top the longest run is 278 um,
from the ``t2s_snp_addr`` pins of slice 4 to the second snoop register at the south end
of relay 3-4. We take 280 um, which at the 0.172 fF/um of M5 is 48 fF (M3 has
0.154 fF/um). Budgets count from the mean clock arrival at the registers of the
slice, as the sign-off check does. The figures are OpenSTA delays at SS with
the 5% derates, on M5 at 19.3 ohm/um and 0.172 fF/um, with no repeater.

.. list-table:: Core port budget, at SS with the 5% late derate
   :header-rows: 1
   :widths: 70 15 15

   * - term
     - input, ps
     - output, ps
   * - relay clock to output (DFFHQNx1)
     - 68
     -
   * - relay BUFx4 into 48 fF
     - 73
     -
   * - 280 um of wire
     - 122
     - 122
   * - relay setup
     -
     - 63
   * - relay tap against the slice's mean arrival (view error margin)
     - 28
     - 28
   * - needed
     - 291
     - 213
   * - budget in the slice SDC
     - 300
     - 220

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 34 16 25 25

   * - ports
     - clock
     - input delay, min and max
     - output delay, min and max
   * - ``t2s_*``, ``s2t_*``, ``core_rst_n``, scan
     - ``core_clk``
     - 0, 300 ps
     - 10 ps, 220 ps
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ``ring_clk``
     - 0, 2.6 ns
     - 10 ps, 2.6 ns

The budgets in the slice SDC were raised to the needed figures, rounded up. The
estimate ends with about 390 ps of transition, so a run this long wants a
stronger driver or a repeater, either of which would shorten it. The flat run
checks the top's part of every boundary path against the slice SDC's budgets in
each of the eight positions, setup at SS and hold at FF (make targets
``own-flat-SS`` and ``own-flat-FF``). For an input the top's part is the
arrival at the slice's first cells, and for an output it is what the path from
the slice's driver to the capturing register needs. Both count from that
slice's own mean clock arrival. Every clock arrival in this check is taken at
its mean, midway between early and late, as the sign-off check takes the
slice's reference, so OCV on the trees is left to the flat setup and hold
checks.

The first such check ran on the eleventh top build (the clean-checkout
``make signoff`` of commit d1301bc), whose slice still had the old budgets.
The top's part came out far beyond the estimate in every position, 444 to
711 ps on inputs and 519 to 718 ps on outputs at SS. The worst input runs
from a relay's snoop address register through an INVx1 and five placement
buffers to ``u_slice_0/t2s_snp_addr[18]``, and the worst output from
``s2t_dat_valid`` through the relay's select logic. The flat run closes
because the slices' own port paths are short, so the slices now get less of
the cycle than their SDC gives them. At FF three positions miss the 0 ps
input minimum by up to 3.6 ps, where the relay registers are clocked about
56 ps before the slice's mean, and the slices' input hold buffers cover it.
Slice 7's ring ports join the die's ring pins directly, so their top part
holds the die's own 2.5 ns ring budget and reads 3.1 ns against 2.6 ns. One
set of budgets that holds in all eight positions needs either shorter runs
at the top (relay registers and their drivers placed for the slice pins) or
budgets near 720 ps with the slice's own port paths held to the rest.

The slice SDC drives every input from one BUFx4 and loads every output with
48 fF. The minimum delays hold the relay's clock to output at FF (about 26 ps)
against the 28 ps tap margin, and the relay's 8 ps hold time.

A ring hop between two stops is at most 364 um of wire (see Register ring).
OpenSTA puts a BUFx4 driving that length of M5 at about 280 ps, so each side of
a hop keeps (5 - 0.28) / 2 = 2.36 ns of the 5 ns cycle. The far side's 2.36 ns
and the wire make 2.64 ns, which the ring budget rounds to 2.6 ns. Shift mode
uses the same budgets.

Register ring
-------------

The ring is a chain of valid/ready hops. A word enters at ``ring_in``, passes
the stop of the top (node 0) and the stops of slices 0 to 7 (nodes 1 to 8), and
leaves at ``ring_out``. A stop serves a request whose node field is zero and
otherwise takes one from it, and all eight slices carry the same logic. The
word format and the registers are given in the Chixoy-HMB interface, section
Register ring.

One ``hmb_ring_stop`` serves both levels. Its ring side runs on ``ring_clk``
and passes words on with ready registered, which leaves no combinational path
through a stop. Its core side is a one-cycle ``reg_valid`` pulse in the core
domain with ``reg_write``, ``reg_addr`` and ``reg_wdata``. The register block
of the level answers in the same cycle, combinationally, with ``reg_rdata`` and
``reg_known`` (low for an address that has no register). The request and the
answer cross between the domains through ``hmb_sync``. While the core is in
reset, the stop answers a request for its node at once with status ``in reset``
and does not cross.

A core reset does not end a handshake. The core side's acknowledge falls only
after the ring side's request has fallen, and the answer is loaded only on the
edge that raises acknowledge. An answer given just before a core reset
therefore stays unchanged until the ring side has loaded it, which keeps the
answer's bits out of the ring flops' setup and hold window.

The stop of the top sits at mid-height, where the middle channel meets the
spine, 110 um from the ring pins on the west edge in the placed top. From there
the ring crosses the spine in every row and runs back down the spine from the
east slice of one row to the west slice of the next. The hops from row 1 to row
2 and from row 3 to row 4 are the longest between two stops, 364 um from pin to
pin on the floorplan, because the flipped rows 1 and 3 have their ring pins at
the north end. The hop from row 2 to row 3 is 139 um, each crossing of the spine
109 um, and the hop from the top's stop to slice 0 is 281 um in the placed
top. The last hop, from slice 7 to the ``ring_out`` pins, is 497 um. The placed
top has no repeaters on these hops, and at 200 MHz none of them needs a
register.

Floorplan
---------

The die is 308.016 x 626 um, about twice as tall as wide. The slices fill two
columns at the west and east edges, and the top fills the spine between them,
the bands at the north and south edges, and the three channels between slice
rows.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 22 56

   * - region
     - size (um)
     - contents
   * - north band
     - 308 x 30
     - fabric port registers, hash and steer, fabric response arbiter
   * - south band
     - 308 x 30
     - link port registers, link arbiters, generation check, BISnp gather
   * - spine
     - 100 x 566
     - relays, beat split and line assembly, ring stop, reset
       synchronizers, clock H-tree
   * - slice, eight of them
     - 104 x 134
     - two columns of four, rows of 134 um
   * - channels between slice rows
     - 10 um high, three of them
     - clock trunk and the wires from the west pins in the middle channel,
       repeaters

The width is 104 + 100 + 104 = 308 um, rounded up to a whole number of
0.054 um sites, and the spine takes the extra 0.016 um. The height is 30 + 4 x
134 + 3 x 10 + 30 = 626 um. The top's floorplan reads the slice size from the
slice's LEF view and takes the spine width as its one parameter, so the die
follows the slice outline. Note that the top runs recorded so far (run records
"Top placement" and "Top clock tree") used views of the earlier 104 x 126 um
slice, on a die 308.016 x 594 um, and the heights quoted from them refer to
that die.

Slice s sits in row s/2 + 1 (row 1 at the north) and column s%2 (0 west, 1
east). The east column is mirrored about the vertical axis, so the pins of
every slice face the spine. Rows 1 and 3 are also flipped north-south. The data
buses lie at the north end of the slice's spine-facing edge, so after the flip
the data pins of all four slices of a relay sit next to the channel that the
relay straddles. Without it the data buses of rows 1 and 3 entered the spine a
slice height away from their relay.

.. list-table:: Slice positions
   :header-rows: 1

   * - slice
     - row
     - column
     - lower-left corner (um)
     - orientation
   * - 0
     - 1
     - west
     - (0, 462)
     - MX
   * - 1
     - 1
     - east
     - (204.016, 462)
     - R180
   * - 2
     - 2
     - west
     - (0, 318)
     - R0
   * - 3
     - 2
     - east
     - (204.016, 318)
     - MY
   * - 4
     - 3
     - west
     - (0, 174)
     - MX
   * - 5
     - 3
     - east
     - (204.016, 174)
     - R180
   * - 6
     - 4
     - west
     - (0, 30)
     - R0
   * - 7
     - 4
     - east
     - (204.016, 30)
     - MY

The floorplan script moves each slice by less than a track pitch, so that its
pins fall on the top's tracks.

The relays have no region of their own, and global placement puts them by
their connections, which brings each one near the channel between its two
rows. Earlier builds gave each relay an exclusive region that spanned the spine
and covered the middle 80% of its slices' pins, 169 um tall, and spread the
relay's cells evenly over it after global placement. That stretched every wire
inside the relay. At the widest cut of the spine 6,022 nets crossed, the
detailed router ended its second pass with 110,011 violations, and repair left
94,147 cells after placement. Placed without the regions, the same netlist has
3,524 nets across the widest cut and 77,162 cells after placement, global
routing leaves 615 units of overflow with a quarter of every layer held back,
and the worst functional setup path after the clock tree improves from -36.5
to -14.6 ps (run record "Spine congestion").

The channels are 10 um high, within the specification's limit of 12 um. The
middle channel at y = 313 carries the clock trunk and the wires from the west
pins.

Inside the slice
~~~~~~~~~~~~~~~~

In the slice frame (the west column of rows 2 and 4), the spine-facing edge is
the east edge at x = 104. The five 8.36 x 28.0 um macros sit in a row along
the north edge of the core, from the outer (west) edge toward the spine. The
macro has its pins on M4 along one long side, and the macros are placed MY to
turn that side toward the spine. The gaps between them are pin channels of at
least 7 um. We round the macro pitch up to three M5 strap pitches (16.2 um), so
that the straps cross every macro alike, which makes each channel 7.84 um wide.

.. list-table:: Macro row, slice frame
   :header-rows: 1

   * - macro
     - x range (um)
     - y range (um)
   * - 1
     - 0.49 to 8.85
     - 105.36 to 133.36
   * - 2
     - 16.69 to 25.05
     - 105.36 to 133.36
   * - 3
     - 32.89 to 41.25
     - 105.36 to 133.36
   * - 4
     - 49.09 to 57.45
     - 105.36 to 133.36
   * - 5
     - 65.29 to 73.65
     - 105.36 to 133.36

The core is inset from the outline for the power ring, by 0.486 um in x and
0.54 um in y (whole sites and rows), and runs from y = 0.54 to 133.38. The
macros are placed on the M4 track grid, with their tops within one row of the
top of the core. The row ends at x = 73.65, which leaves about 30 um of logic
between the last macro and the spine-facing edge, more than the 20 um needed.
The whole spine-facing edge is then free for pins. A macro has 206 signal pins
along its 28 um side. Because the macros block M1 to M4, these pins leave
through the channel on M3 and M5, which offer 217 + 163 = 380 vertical tracks.

Each ``t2s_dat_`` input gets a port buffer and the hold cells that its 0 ps
minimum input delay calls for, all next to its pin. On the first outline that
corner reached 84% density, held 1,364 hold buffers and overflowed by 2,772 in
global routing (run record "Slice routing"). Global placement therefore keeps
an 18 um strip along the ``t2s_dat_`` segment (x = 86 um to the core edge, y =
100.43 um to the top of the core) at 50% density. The blockage is removed
after global placement, because the detailed placer would treat it as hard.

Utilization and the outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed slice must be at 54% utilization, counting standard cells and macros
over the slice core. An outline sized from the synthesized netlist comes out
near 65% once built, because scan adds about 12% of cell area and the clock
tree and hold repair another 8 to 24% on this kit (finding 10 of the Chixoy-HMB
design review). The first outline, 104 x 126 um, was sized from estimates. Its
placement came to 52.7% (run record "Slice placement"), and its clock tree and
hold repair to 56.7% with 3,976 hold buffers. We sized the present outline from
that built slice.

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 70 30

   * - item
     - value
   * - core of the first outline, 103.03 x 125.01 um
     - 12,880 um²
   * - cells and macros after clock tree and hold repair, at 56.7%
     - 7,300 um²
   * - core needed at 54%
     - 13,520 um²
   * - core height at a core width of 103.03 um
     - 131.2 um
   * - outline, rounded up
     - 104 x 134 um
   * - core of that outline, 103.03 x 132.84 um
     - 13,687 um²

The width stays at 104 um. It must take the macro row and 20 um of logic (at
least 94 um), and the spine-facing edge must take the pin segments below (at
least 110 um). After global routing and its repair the slice on this outline
has 6,146.6 um² of cells and 1,170.4 um² of macros, 53.5% of the core (run
record "Slice routing"). Hold repair there may use the HB delay cells, which
cut the number of hold cells by about a third.

The outline was frozen with the RTL on the routed slice. Its sixth build
routed at 52.2% with a hold margin of 10 ps. The hold margin then went to
16 ps, since that build met hold at FF by only 1.3 ps, and a trial at 104 x
129.5 um came to 55.2% after its clock tree, too close to the upper bound
before global-route repair. The seventh build on 104 x 134 um routes at
53.4% (run record "Slice outline and RTL freeze"). The outline stays 104 x
134 um and the die 308.016 x 626 um.

Slice pins
~~~~~~~~~~

The slice has 920 signal pins, all on the 134 um spine-facing edge, on M4
(pitch 0.048 um). The two data buses sit at the north end next to the macros
on alternate tracks, the clock pin at mid-edge (y = 67.02) where the H-tree
leaf arrives, and the narrower interfaces on every third track. The spare
length of the edge is shared out at the south end of each segment, so a
segment can grow without moving the others. The table is the one that the
slice floorplan script places and reports. The pin order along the edge is the
same in all eight positions, read from the north in rows 2 and 4 and from the
south in the flipped rows 1 and 3.

.. list-table:: Spine-facing edge, north to south, slice frame
   :header-rows: 1
   :widths: 40 20 10 10 10

   * - segment
     - y range (um)
     - pins
     - pitch (um)
     - capacity
   * - ``t2s_dat_``
     - 133.50 to 100.43
     - 290
     - 0.096
     - 340
   * - ``s2t_dat_``
     - 100.38 to 67.31
     - 290
     - 0.096
     - 340
   * - ``core_clk``, five clear tracks each side
     - 67.26 to 66.16
     - 1
     -
     - 4
   * - ``core_rst_n``
     - 66.11 to 65.44
     - 1
     - 0.144
     - 1
   * - ``t2s_req_``
     - 65.39 to 54.78
     - 60
     - 0.144
     - 70
   * - ``t2s_rsp_``
     - 54.73 to 52.24
     - 12
     - 0.144
     - 14
   * - ``t2s_snp_``
     - 52.19 to 41.72
     - 59
     - 0.144
     - 69
   * - ``t2s_credit_*``
     - 41.68 to 40.67
     - 3
     - 0.144
     - 4
   * - ``s2t_req_``
     - 40.62 to 31.02
     - 54
     - 0.144
     - 63
   * - ``s2t_rsp_``
     - 30.97 to 27.95
     - 15
     - 0.144
     - 18
   * - ``s2t_snp_``
     - 27.90 to 24.73
     - 16
     - 0.144
     - 19
   * - ``s2t_credit_*``
     - 24.68 to 23.87
     - 2
     - 0.144
     - 2
   * - scan
     - 23.82 to 20.46
     - 17
     - 0.144
     - 20
   * - ``ring_rst_n``
     - 20.41 to 19.74
     - 1
     - 0.144
     - 1
   * - ``ring_clk``, five clear tracks each side
     - 19.69 to 18.59
     - 1
     -
     - 4
   * - ``ring_in_``
     - 18.54 to 9.80
     - 49
     - 0.144
     - 57
   * - ``ring_out_``
     - 9.76 to 1.02
     - 49
     - 0.144
     - 57

.. list-table:: Slice pins by interface
   :header-rows: 1

   * - interface
     - in
     - out
   * - ``t2s_req_`` (valid, write, id, addr)
     - 60
     -
   * - ``t2s_dat_`` (valid, rsp, data, be)
     - 290
     -
   * - ``t2s_rsp_`` (valid, drs, opcode, entry, poison)
     - 12
     -
   * - ``t2s_snp_`` (valid, bitag, addr)
     - 59
     -
   * - ``t2s_credit_*``
     - 3
     -
   * - ``s2t_req_`` (valid, write, entry, addr)
     -
     - 54
   * - ``s2t_dat_`` (valid, rsp, data, be)
     -
     - 290
   * - ``s2t_rsp_`` (valid, write, id, error)
     -
     - 15
   * - ``s2t_snp_`` (valid, result, release, bitag)
     -
     - 16
   * - ``s2t_credit_*``
     -
     - 2
   * - ``ring_in_``, ``ring_out_``
     - 49
     - 49
   * - clocks and resets
     - 4
     -
   * - scan
     - 9
     - 8
   * - total
     - 486
     - 434

Top pins
~~~~~~~~

.. list-table:: Die pins
   :header-rows: 1
   :widths: 14 46 10 30

   * - edge
     - ports
     - pins
     - placement
   * - north
     - ``fab_req_`` (637), ``fab_rsp_`` (528)
     - 1,165
     - M5 at 0.096 um, 112 um centred
   * - south
     - ``m2s_`` (730), ``s2m_`` (619)
     - 1,349
     - M5 at 0.096 um, 130 um centred
   * - west
     - clocks, resets, scan (21), ``ring_in_``, ``ring_out_`` (98)
     - 119
     - M6 at 0.128 um, 15.4 um around ``core_clk``

``core_clk`` sits at y = 313, the centre of the middle channel, where the
H-tree trunk starts. The ring pins lie north of it and the reset and scan pins
south, each group keeping four tracks clear of the clock. The west pins lie
over the west slices' edge on M6, which belongs to the top, and their wires run
east along the middle channel.

Spine tracks
~~~~~~~~~~~~

Vertical wires in the top run on M3 and M5 inside the spine and on M7 across
the whole die, since the top owns M7 over the slices. The spine is as wide as
its worst horizontal cut needs. We counted the nets that cross a cut from their
bounding boxes in the placed top with flipped rows and a 62 um spine. The worst
cut lay at the north face of relay 3-4, where the slice buses of rows 3 and 4
run along the spine to the relay beside the shared buses. The middle channel,
which only the shared buses cross, carried fewer.

.. list-table:: Nets at a horizontal cut
   :header-rows: 1

   * - cut
     - spine
     - nets
   * - north face of relay 3-4 (y = 245 on the 594 um die)
     - 62 um
     - about 6,300
   * - middle channel
     - 62 um
     - about 4,500
   * - worst cut
     - 100 um
     - 6,116

.. list-table:: Vertical tracks at a cut, 100 um spine
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks per um
     - tracks
   * - M3, spine
     - 0.036
     - 27.8
     - 2,778
   * - M5, spine
     - 0.048
     - 20.8
     - 2,083
   * - M7, spine
     - 0.064
     - 15.6
     - 1,563
   * - M7, over the slices (208 um)
     - 0.064
     - 15.6
     - 3,250
   * - total
     -
     -
     - 9,674

The spine gives 64.2 tracks per um on M3, M5 and M7 together. At no more than
70% use a spine of width W carries 0.7 x (64.2 W + 3,250) nets, and 6,300 nets
need W of at least 90 um. We took 100 um, which gives 6,772 tracks at 70%. The
worst cut of the 100 um placement (6,116 nets) uses 63% of the tracks.

The M7 tracks over the slices are worth less than the count suggests. A net
reaches them from the spine on M6, and global routing sees M6 over the slices
at about 61% of its nominal capacity, because the via stacks from the M8
straps to the slices' M5 straps cut every M6 track under an M8 strap. Few nets
therefore leave the spine, and most of the overflow that remains is on M6.

.. list-table:: Global routing overflow after placement, by floorplan
   :header-rows: 1

   * - spine
     - rows 1 and 3
     - overflow
   * - 62 um
     - as rows 2 and 4
     - 457,002
   * - 62 um
     - flipped
     - 232,753
   * - 100 um
     - flipped
     - 582

On the 100 um spine with flipped rows the top placed at +14.3 ps WNS and 0 TNS
at SS (run record "Top placement"), and its 582 overflows were on M6 (341), M7
(98), M5 (69), M3 (53), M4 (20) and M2 (1). The worst placed path runs inside
relay 1-2, from the grant of its response arbiter to the fabric response
register.

Clocking
--------

The top builds ``core_clk`` as a scripted H-tree on M6 and M7, from the west
pin to one clock pin on the spine-facing edge of each slice. The die is
symmetric about the middle channel, and every slice's clock pin sits 67 um
above its lower edge in either orientation, which gives all eight paths the
same length.

.. list-table:: H-tree segments
   :header-rows: 1
   :widths: 18 10 44 14

   * - segment
     - layer
     - from, to
     - length (um)
   * - trunk
     - M6
     - west pin (0, 313) to spine centre (154, 313), along the middle channel
     - 154
   * - branches
     - M7
     - spine centre to the half points at y = 457 and y = 169, in the relay
       channels
     - 144
   * - row branches
     - M7
     - half points to the row points at y = 529, 385, 241 and 97
     - 72
   * - leaves
     - M6
     - row points to the slice clock pins at x = 104 and x = 204
     - 50
   * - pin to any slice pin
     -
     -
     - 420

All tree buffers are LVT, which takes about a tenth off their delay, and are
placed by script on the spine's centre line: a BUFx24 root at the west pin, a
BUFx24 for each branch at the spine centre and a BUFx16f at each half point.
Each row point drives a BUFx4f leaf beside each of its two slice pins, a BUFx12f tap
for the row's registers and a BUFx12f tap for its clock gates. The H-tree nets
get double width and spacing. Registers and clock gates belong to the row
point whose zone holds them, which reaches halfway to the neighbouring row
points, and rows 1 and 4 take the bands. The tree builder then works only below
the register taps, behind the clock gates and on ``ring_clk``. A clock gate
hangs directly on its gate tap, because the tree behind it adds latency of its
own. A gate whose registers span more than 150 um is split in two, one copy for
each half, because the tree builder would otherwise clone it and leave the
clone without a tree.

Every group is then balanced to the latest one. The slices' group arrives at
the mean of their pins plus the slice latency from the slice's timing view
(the mean of its shortest and longest clock tree path). Chains of BUFx4 delay
buffers go ahead of each register tap, each clock gate and the four leaves
until every group's mean arrival meets the latest. A boundary path then sees
only the difference between the two local trees.

.. list-table:: Clock budgets, at SS with the 5% late derate
   :header-rows: 1
   :widths: 44 20 36

   * - budget
     - value
     - measured
   * - ``core_clk`` pin to any slice clock pin
     - 273 ps (260 ps before derate)
     - 236.8 ps
   * - slice clock pin to any flop or macro clock pin
     - 289 ps (275 ps before derate)
     - 375.4 ps at the slice's clock-tree stage, 447.1 ps at global route
   * - margin for the error of the slice views
     - 28 ps
     -
   * - insertion delay limit
     - 590 ps
     - 579.8 ps at the top's registers, about 598 ps at the slices' (pin
       and view)
   * - spread of arrivals at the eight slice clock pins
     - 15 ps
     - 0.7 ps
   * - skew over all flops, flat
     - 100 ps
     - not measured, 95.8 ps over the top's registers and 79.2 ps within
       the slice at its clock-tree stage

The budgets are set in derated terms (273 + 289 + 28 = 590 ps), because a raw
budget loses its margin to the 5% derate (finding 11 of the Chixoy-HMB design
review). The slice views are written one corner per session from an SDC without
``set_driving_cell``, which would otherwise add about 25 ps to each arc. Inside
the slice, the port registers are kept within 30 ps of the mean clock arrival,
because the port budgets count from that mean.

The measured figures are at placement parasitics. The top's come from the run
record "Top clock tree", on the 594 um die, where the slice pins arrived at
236.2 to 236.8 ps and the top's registers at 484.0 to 579.8 ps. The balance
converged in two passes with 166 delay buffers, none of them on the leaves. The
slice view of that run gave a tree of 284 to 361 ps (mean 322.7 ps), so the
latest slice register sees about 598 ps from the ``core_clk`` port, 8 ps over
the limit. The H-tree keeps 36 ps of its budget, and the excess lies in the
slice's own tree. On the 134 um outline that tree reaches 296 to 375 ps at its
clock-tree stage and 314 to 447 ps at global route (run record "Slice
routing"), which would put the slice registers at about 612 ps. Its latest
flops are the ingress beat groups, 256 flops behind one clock gate each and
spread over most of the slice's width, and the tree builder pads the ungated
branches by about 90 ps to match them. In the first global route of the top the
trunk went on M6 and the branches and row branches on M7, but the leaves went
to M2 and M4.

Inside the slice the tree builder works from the clock pin with SLVT buffers
(BUFx4, BUFx8 and BUFx12). With LVT buffers the fifth slice build's flops sat
at 256 to 305 ps, and the die's insertion delay on the first routed top was
626.8 ps at SS. SLVT brought the same placement to 224 to 264 ps. The flops of
one pending entry sit wherever their compare logic is, so a leaf of an entry's
gated clock can hold five flops 100 um apart, and one such leaf routed to
61.6 ps of clock slew at TT. After the tree is built, the sinks of any leaf
that spans more than 50 um are halved across the longer side until each group
spans less, and each group gets its own copy of the leaf buffer at its centre,
fed from the same net, so that every flop keeps its number of stages.

The macro has only a typical Liberty view. It gets the 10% derate for such
views and asks for 50 ps of hold on each input. We take the five register
files' clock pins off ``core_clk`` before the slice's tree is built, because
the tree builder would otherwise put them on a late tree of their own (345 ps
of skew in the first trial). Once the tree is built, a BUFx12 below the middle
of the macro row drives one BUFx12 below the clock pins of each register file,
and the branch hangs on the tree net that puts those pins about 50 ps ahead of
the mean flop. That covers the hold without delay cells on 206 inputs per
macro, at the cost of 50 ps of setup on paths into the macros. At the slice's
clock-tree stage the register files arrived at 296.6 to 300.3 ps against a
mean flop arrival of 345.4 ps (run record "Slice routing").

``ring_clk`` has a separate tree, built by clock tree synthesis in the top and
in each slice from the west pin. As it is asynchronous to ``core_clk``, its
latency only has to fit the ring port budgets, which leave more than a
nanosecond.

Boundary hold is closed at FF, with 5% OCV on the non-common part of the two
trees. That part starts at the row point, with the spine tap of the relay on
one side and the leaf and the slice tree on the other, each about 120 ps at FF.
The OCV costs about 12 ps, and with the 8 ps hold uncertainty and the leaf
spread a boundary path needs about 35 ps beyond the hold time of the receiving
register. A relay launches with 39 ps of clock to output, which spares most
boundary paths any repair. Hold buffers go on the shortest runs, in the spine,
and must stay under 8% of cell area. The top clock tree run added 3,543 of them
(1.9% of cell area), and the slice came to 4.0% at global route. SLVT cells
must stay under 25% of all cells.

Power
-----

Static IR drop is limited to 2.5% per rail. The drops of the two levels add, so
the limit is shared between them.

.. list-table:: IR drop split, at the typical corner (0.70 V)
   :header-rows: 1

   * - level
     - grid
     - share
     - drop
   * - top
     - M8 and M9 mesh, via stacks down to the slices' M5 straps
     - 1.5%
     - 10.5 mV
   * - slice
     - M5 straps, M4 and M5 ring, M1 and M2 rails
     - 1.0%
     - 7.0 mV
   * - total
     -
     - 2.5%
     - 17.5 mV

Each SRAM macro is counted at 1.5 mW, which is 7.5 mW per slice and 60 mW for
the 40 macros of the die. The power of the logic comes from the activity of the
workload run.

In the slice, rails run on M1 and M2, and straps run vertically on M5 at a
5.4 um pitch. At both levels the M1 and M2 rails are joined by one V1 cut every
0.54 um. A full via array along every rail overlap came to 1.2 million cuts in
the slice and 8.1 million in the top, which the detailed router holds in
memory, and no cell is more than 0.27 um of M1 from a cut. The M5 straps are also the supply pins of the slice. M4 and M5
form the core ring, and M4 also carries the supply bars of the macros. We run
no M4 straps over the rows, because they would block the via stacks from M2 to
M5, and the spine-facing edge then stays free for pins. The top has a separate mesh on M8 and M9 over the
whole die. Via stacks from M8 pass M7 and M6 and land on the slices' M5 straps
and on the M5 straps of the top in the spine and bands. M6 and M7 carry no
supply wires apart from those stacks, because they belong to top signals and
the H-tree.

Resets, modes and scan
----------------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.0 ns
     - 5.0 ns, asynchronous
     - 0 by case analysis
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1 by case analysis

All flops use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The top synchronizes each pin reset in the clock domain of
that reset with ``hmb_reset_sync`` and pipelines it to the bands, the relays
and the slices. The slices' reset ports are synchronous and are timed with the
other ports of their domain. The generation count needs the level of the ring
reset in the core domain and takes it through ``hmb_sync``. What a reset of one
domain alone does at the ports is specified in the Chixoy-HMB interface,
section Resets.

Clock gates use ``hmb_clock_gate``, whose test enable is ``scan_en``. That
holds all gates open in shift mode. Crossings between ``ring_clk`` and
``core_clk`` exist only inside the ring stops, through ``hmb_sync``.

Each level has eight scan chains, stitched by location after global placement.
The flops of each clock domain are ordered in strips of whole rows, alternately
west to east and east to west, and cut into chains of equal length. The strip
height follows the mean spacing of the flops, which gave eight rows in the
slice and nine in the top. A lockup latch (DLLx1), clocked like the last flop
of its segment, ends every segment. The ring flops of each level form their own
segment at the end of chain 7 of that level. The die joins chain k of each slice
and of the top in series, in the order slice 0 to slice 7 and then the top,
which gives the die eight chains as well. The slices' scan pins are chained in
the RTL, and stitching only puts the top's own segment between slice 7 and
``scan_out[k]``, so the slices' inputs keep the nets that equivalence checking
compares.

.. list-table:: Scan chain lengths
   :header-rows: 1
   :widths: 20 25 55

   * - segment
     - planned
     - measured
   * - slice
     - 7,300 flops, about 910 a chain
     - 7,457 flops, 933 in chain 0 and 932 in chains 1 to 7, where chain 7
       holds 874 core and 58 ring flops
   * - top
     - 24,000 flops, about 3,000 a chain
     - 20,822 flops, 2,603 in chains 0 to 5 and 2,602 in chains 6 and 7,
       where chain 7 holds 2,541 core and 61 ring flops
   * - die chain (top and eight slices)
     - about 10,300
     - 10,067 in chain 0 (2,603 + 8 x 933), 10,058 to 10,059 in the others

The slice figures are from the run record "Slice routing" and the top's from
the run record "Top placement". The longest die chain shifts in about 101 us
at 100 MHz.

Cell estimates
--------------

.. list-table:: Cells per level
   :header-rows: 1

   * - level
     - planned cells
     - registers estimated here
     - measured at synthesis
   * - slice
     - 25,000
     - 7,300
     - to be filled
   * - top
     - 32,000 (first 16,000)
     - 24,000
     - 44,877, with 22,862 registers
   * - die (eight slices and the top)
     - 216,000
     -
     - to be filled

The register estimates come from the bus widths in this plan. The top's
measured count is from the sign-off size check on its synthesized netlist,
with buffers and ties left out, and the other counts have not been entered
yet.

.. list-table:: Slice registers, estimated
   :header-rows: 1
   :widths: 75 25

   * - group
     - registers
   * - pending table, 36 entries of about 89 bits
     - 3,200
   * - request queue, two requests with a line each
     - 1,270
   * - response line buffer, two lines
     - 1,030
   * - port registers
     - 800
   * - free lists, merge-pending bits, drain, ring stop and registers
     - 1,000
   * - total
     - 7,300

.. list-table:: Top registers by unit, from synthesis
   :header-rows: 1
   :widths: 75 25

   * - unit
     - registers
   * - relay 1-2
     - 7,781
   * - relay 3-4, with the second snoop register
     - 7,840
   * - ``hmb_fab_ingress``, port and steer registers
     - 1,311
   * - ``hmb_fab_egress``, port and skid registers
     - 1,607
   * - ``hmb_link_egress``, port and skid registers of M2S Req and RwD
     - 2,042
   * - ``hmb_link_ingress``, port and route registers, and the 576 bits of
       requests at the device
     - 1,735
   * - ``hmb_bisnp``
     - 418
   * - ring stop, top registers and reset control
     - 128
   * - total
     - 22,862

Most of a relay's registers hold whole lines. Its slots for the four slices'
M2S items and fabric responses take 4,640 (1,160 per slice), the line
register, the two lane registers and the delayed half-line about 1,450, and
the three output registers 1,212.

The slice estimate fits the planned 25,000 cells. The top was first planned at
16,000 cells, which its registers alone exceed, and the plan was raised to
32,000. The specification's size limit for the top is 1.5 times that, 48,000
cells. The first synthesis gave 51,036 logic cells (run record "Top
placement"). The top now loads its wide registers through clock gates instead
of hold muxes and stores them inverted for the QN-only flops. The table of
requests at the device in the south band, which judges S2M responses, takes
600 registers and about 2,500 logic cells. The RwD and fabric response port
stages select each bit of their word with one AND-OR of two source
registers and feed the port register from the skid registers' QN, which
takes them from 12,084 to 7,570 logic cells, and the top synthesizes to
44,877 logic cells, within that limit. Its outline is not at risk, because the top has about 81,000 um² of
area and the width of the spine is set by its tracks.
