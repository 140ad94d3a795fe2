Chixoy-HMB interface
====================

Chixoy-HMB takes line reads and writes from the coherent fabric and issues them
to a CXL.mem device as M2S requests. It returns read data and write completions
to the fabric, answers the device's back-invalidate snoops (BISnp), and exposes
status registers on a register ring. This document gives everything that can be
seen at the block's ports, and is the reference for the testbench.

Every port is sampled on the rising edge of its clock. All ports except the
ring, ``ring_clk``, ``ring_rst_n`` and the scan ports belong to ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz, synchronous with the fabric and link layer
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chain inputs and outputs
   * - ``fab_req_valid``, ``fab_req_ready``
     - in, out
     - 1, 1
     - fabric request handshake
   * - ``fab_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``fab_req_id``
     - in
     - 12
     - fabric transaction id, returned with the response
   * - ``fab_req_addr``
     - in
     - 46
     - line address (byte address bits 51 to 6)
   * - ``fab_req_data``
     - in
     - 512
     - write data, byte k in bits 8k+7 to 8k
   * - ``fab_req_be``
     - in
     - 64
     - byte enables of a write; any pattern, including none
   * - ``fab_rsp_valid``, ``fab_rsp_ready``
     - out, in
     - 1, 1
     - fabric response handshake
   * - ``fab_rsp_id``
     - out
     - 12
     - id of the request
   * - ``fab_rsp_write``
     - out
     - 1
     - 1 for a write completion, 0 for read data
   * - ``fab_rsp_error``
     - out
     - 1
     - read data were poisoned by the device, zero for a write completion
   * - ``fab_rsp_data``
     - out
     - 512
     - read data; zero for a write completion
   * - ``m2s_req_*``
     - out
     - 4, 16, 46
     - M2S Req: ``opcode``, ``tag``, ``addr``, with ``valid`` and ``ready``
   * - ``m2s_rwd_*``
     - out
     - 4, 16, 46, 512, 64
     - M2S RwD: ``opcode``, ``tag``, ``addr``, ``data``, ``be``
   * - ``m2s_birsp_*``
     - out
     - 4, 12
     - M2S BIRsp: ``opcode``, ``bitag``
   * - ``s2m_ndr_*``
     - in
     - 3, 16
     - S2M NDR: ``opcode``, ``tag``
   * - ``s2m_drs_*``
     - in
     - 3, 16, 1, 512
     - S2M DRS: ``opcode``, ``tag``, ``poison``, ``data``
   * - ``s2m_bisnp_*``
     - in
     - 4, 12, 46
     - S2M BISnp: ``opcode``, ``bitag``, ``addr``
   * - ``ring_in_*``
     - in
     - 1, 4, 8, 32, 2
     - ring word in: ``write``, ``node``, ``addr``, ``data``, ``status``
   * - ``ring_out_*``
     - out
     - 1, 4, 8, 32, 2
     - ring word out, same fields

Every channel uses ``valid`` and ``ready``. A transfer takes place on a rising
edge at which both are high. Once the bridge raises an output ``valid``, it
holds it and the payload unchanged until the transfer. The bridge never makes
an output ``valid`` wait for the partner's ``ready``, and the partner must not
do so either. The fabric and link ports are budgeted at 400 ps and 450 ps of
the 1 ns cycle outside the block, and the ring at 2.5 ns of 5 ns.

Encodings
---------

.. list-table::
   :header-rows: 1

   * - channel
     - opcode sent or accepted
     - value
   * - M2S Req
     - MemRd
     - 4'b0001
   * - M2S RwD
     - MemWr, MemWrPtl
     - 4'b0001, 4'b0010
   * - M2S BIRsp
     - BIRspI
     - 4'b0000
   * - S2M NDR
     - Cmp
     - 3'b000
   * - S2M DRS
     - MemData
     - 3'b000
   * - S2M BISnp
     - BISnpCur, BISnpData, BISnpInv
     - 4'b0000, 4'b0001, 4'b0010

The bridge holds no cached copy of any line, so it answers every BISnp with
BIRspI whatever its opcode.

The 16-bit link tag is ``{generation[6:0], slice[2:0], entry[5:0]}``. The
slice is the one that owns the line and the entry is the pending entry that
holds the request. The generation is a count of core resets (see Resets), so a
response to a request from before a core reset carries a stale generation.

Line addresses are spread over eight slices by an XOR fold of the address into
three bits, ``slice = addr[2:0] ^ addr[5:3] ^ ... ^ addr[44:42] ^ {2'b00,
addr[45]}``. Eight consecutive lines that start on a multiple of eight go to
eight different slices.

Requests
--------

A read is sent to the device as MemRd on M2S Req. The device answers it with one
DRS MemData, whose data and poison bit are returned to the fabric with
``fab_rsp_write`` low and ``fab_rsp_error`` equal to the poison bit.

A write is posted. Once its data and byte enables are in the slice's
write-merge buffer, the fabric gets a completion (``fab_rsp_write`` high, data
zero) and may assume that every later request sees the write. The line is later
sent to the device on M2S RwD as MemWr when all 64 byte enables that it has
gathered are set, and as MemWrPtl otherwise, with ``m2s_rwd_be`` giving exactly
the bytes written. The device answers with NDR Cmp, which retires the write.

A write whose byte enables are all zero is accepted, completed on the fabric and
sent as MemWrPtl with no byte enabled.

The bridge accepts one request per cycle. ``fab_req_ready`` falls when the slice
that owns the next line has no room, so one busy slice can hold up requests to
the others. It can also fall for a while behind an accepted write while read
data from the link are being delivered to the slices, because write data and
read data take turns on their way into the slices.

Requests to one line
--------------------

Requests to the same line are kept in the order in which the fabric port
accepted them. At most one request per line is at the device at any time: the
next one is sent only after the response (DRS for a read, NDR for a write) of
the one before has reached the bridge.

A write may merge into an earlier write to the same line that has not yet been
sent to the device. The merged line carries the union of the byte enables, and
where both wrote a byte, the later write's value. Each write still gets its own
completion. Whether a merge takes place mostly depends on timing, so the testbench
accepts either outcome and checks the data. One case is fixed: a write to a
line whose tail is an unissued write, blocked behind a held read, with no
merge of that line under way, always merges.

The data that the fabric sees must follow one rule. A read returns, for every
byte, the value of the last write to that byte that the fabric port accepted
before the read, or the device's value where there was none.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two reads of one line
     - sent to the device one after the other, in arrival order; the responses
       return in that order
   * - read, then write of one line
     - the write is completed on the fabric at once, possibly before the read's
       response; it is sent to the device only after the read's DRS, so the
       read returns the old data
   * - write, then read of one line
     - the read is sent only after the write's NDR, so it returns the new data;
       no data are forwarded inside the bridge
   * - write, then write of one line
     - either merged into one RwD or sent one after the other, in order
   * - write that merges while the earlier write is being sent
     - no merge; the later write waits for the earlier one and goes out after
       its NDR
   * - write that arrives while a merge into that line is still being written
     - the later write waits until that merge is written and then merges
   * - response that retires a request in the same cycle as a new request
       to the same line arrives
     - the new request is treated as the first of its line and is sent without
       waiting
   * - requests to different lines
     - order free, both at the device and on ``fab_rsp``
   * - responses of different slices at ``fab_rsp``
     - order free; slices 0 to 3 and slices 4 to 7 are each served in round
       robin, and the port alternates between the two groups while both have
       responses waiting, except that the first four responses after
       ``fab_rsp_ready`` rises may come from one group

BISnp
-----

Each S2M BISnp is answered with exactly one M2S BIRsp (BIRspI) that carries its
BITag. The answer waits until the device has seen everything that the fabric
has been told about the line:

* If the line has a posted write that the device has not yet completed, or a
  request that has been sent to the device and not yet answered, the BIRsp is
  sent after the youngest such request is retired by its response.
* Otherwise the BIRsp is sent at once.

Seen at the ports, a write whose completion was transferred on ``fab_rsp``
before the BISnp was transferred on ``s2m_bisnp`` has its NDR taken before the
BIRsp is sent, and so has a read whose MemRd was transferred before the BISnp.
A response that is taken in the same cycle as the snoop is checked counts as
already retired. Reads that are still waiting in the bridge behind other
requests do not hold the BIRsp back.

Inside the bridge, a read counts as sent once its slice has issued it, which
can be before its MemRd is transferred on ``m2s_req``, and as answered once its
DRS has reached the slice. A DRS can wait for that behind ``fab_rsp_ready``, so
a BIRsp can wait for the fabric to take responses.

A second BISnp to a line whose first BISnp is still held for one of the line's
requests is a protocol error of the device. It is answered at once, and counted
(see Registers).

The bridge does not implement the BIConflict handshake and never sends
BIConflict on M2S RwD.

Link partner
------------

The link layer and the device must:

* accept M2S Req and M2S RwD without waiting for any BIRsp;
* complete every request that they have accepted, with one DRS for a MemRd and
  one NDR Cmp for a MemWr or MemWrPtl, in any order;
* echo the tag of the request in its response.

The bridge may hold ``s2m_ndr_ready``, ``s2m_drs_ready`` and
``s2m_bisnp_ready`` low, each on its own; a stalled DRS never holds up NDR or
BISnp.

A response that does not fit is dropped and counted, with its data: a tag with
another generation (counted at the top), an entry index of 36 or more, an entry
that has no request at the device, a DRS for a write, an NDR for a read, or an
opcode not listed above. A request is at the device from the edge after the
one that transferred it on ``m2s_req`` or ``m2s_rwd`` until the edge that
transfers the response that fits it, and each response is judged against the
requests at the device on the edge that transfers it. A dropped response is
counted when it reaches the unit that drops it. Every drop except one for the
generation is counted in the slice, and a DRS can wait for that behind
``fab_rsp_ready``, so a register read soon after the transfer may not see it
yet.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and are
synchronized inside, so each must stay low for at least four cycles of its own
clock, and both clocks must run during reset.

A core reset alone clears every request, response and snoop in the bridge
without answering it, and clears the core registers. The fabric port and the
link layer are on the same reset and drop their own transactions. The device
beyond the link is not, so it may still answer requests from before the reset;
those answers carry the old generation and are dropped and counted. The
generation advances by one when a core reset ends while ``ring_rst_n`` is high,
and is cleared while both resets are low at once. The rule acts on the resets
as synchronized inside, so where the two pins change less than three
``ring_clk`` cycles apart, either result may occur. After a reset of both
domains the device must be reset with the bridge, or owe it no response,
because an answer to an earlier request would carry the current generation.

A core reset leaves the ring running. A ring access to any register while the
core is in reset is answered at once with the status ``in reset``. An access
that reaches its stop within four ``ring_clk`` cycles of either edge of
``core_rst_n`` may get either status, and one that the stop had already
served before the reset keeps the answer it was given.

A ring reset alone clears every ring stop, so ring words on their way are lost.
Requests, snoops and the core registers are not touched. Outside reset,
``ring_clk`` may stop. Only the ring waits, and core traffic is not affected.

While the logic behind a port is in reset, its ``ready`` is low and its
``valid`` outputs are low: ``fab_req_ready``, ``s2m_*_ready`` and all core
``valid`` outputs for a core reset, ``ring_in_ready`` and ``ring_out_valid``
for a ring reset. Ready rises within 16 cycles of the release of the reset pin,
and a transfer on the first cycle in which it is high is taken normally.

Latency and throughput
----------------------

Latency is counted from the edge that transfers a request into the bridge to
the edge that transfers the result out, with every ``ready`` of the partner
held high and no other traffic.

.. list-table::
   :header-rows: 1

   * - path
     - bound, cycles
   * - fabric read accepted to its MemRd transferred on ``m2s_req``
     - 10
   * - BISnp accepted to its BIRsp transferred, for a line with nothing pending
     - 9

The bridge sustains one request per cycle, 64 bytes per cycle of reads or of
writes, against a device that answers every request 250 cycles after it
accepted it, when the requests stream over sequential lines. The testbench
measures at least 63 bytes per cycle in each direction.

Register ring
-------------

A word passes through the top's stop and then the stops of slices 0 to 7, and
out at ``ring_out``. Each stop holds one word and passes at most one every three
``ring_clk`` cycles. A word leaves the ring in the order in which it entered.

.. list-table:: Ring word
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``write``
     - 1
     - 1 to write ``data`` to the register, 0 to read it
   * - ``node``
     - 4
     - target stop: 0 for the top, 1 + s for slice s
   * - ``addr``
     - 8
     - register address within the stop
   * - ``data``
     - 32
     - write data, or read data on the way out
   * - ``status``
     - 2
     - 0 request, 1 done, 2 in reset, 3 no such register

The host sends a word with status 0. Each stop that sees a request with
``node`` zero serves it and sets the status; for any other request the stop
takes one from ``node`` and passes it on. A word that leaves the ring with
status 0 named no stop. Words with a status other than 0 pass unchanged. A read
returns the register's value in ``data``; a write returns ``data`` as it came.

.. list-table:: Slice registers (nodes 1 to 8)
   :header-rows: 1

   * - addr
     - name
     - access
     - contents
   * - 0x00
     - ``STATUS``
     - read, write 1 to clear
     - bit 0: a response was dropped; bit 1: a second BISnp to one line was
       seen
   * - 0x01
     - ``DROPPED_RESPONSES``
     - read, write clears
     - responses dropped by the slice, 16 bits, saturating
   * - 0x02
     - ``BISNP_ERRORS``
     - read, write clears
     - second BISnps to one line, 16 bits, saturating
   * - 0x03
     - ``OCCUPANCY``
     - read
     - pending entries in use

.. list-table:: Top registers (node 0)
   :header-rows: 1

   * - addr
     - name
     - access
     - contents
   * - 0x00
     - ``STATUS``
     - read, write 1 to clear
     - bit 0: a response with another generation was dropped
   * - 0x01
     - ``DROPPED_RESPONSES``
     - read, write clears
     - responses dropped for their generation, 16 bits, saturating
   * - 0x02
     - ``GENERATION``
     - read
     - current generation

A write to a read-only register has no effect and returns status 1. Bits above
a register's width read as 0. Every register is in the core clock domain. A core reset clears all of them except
``GENERATION``, which follows the rule in Resets.

Scan
----

With ``scan_en`` high, the eight chains shift from ``scan_in[k]`` to
``scan_out[k]``, each through the flops of slices 0 to 7 and then the top's
own flops, with a lockup latch where a chain crosses from one clock tree to another.
The ring flops of each level form a segment of their own at the end of that
level's chain 7 and shift on ``ring_clk``, the rest on ``core_clk``. Chain
lengths are given in the plan. In functional mode ``scan_en`` is
low.

RTL freeze and outline
----------------------

The RTL of both levels is frozen at commit 5f5796d, with the slice outline
104 x 134 um and the die 308.016 x 626 um. The outline is the one at which
the routed slice (seventh build, hold margin 16 ps) comes to 53.4%
utilization, inside the 54% +/- 1 target; a trial 4.5 um shorter came to
55.2% already after its clock tree (run record "Slice outline and RTL
freeze"). The last RTL change before the freeze gave the top's registers
that synthesis had merged or held constant flops of their own, for the
sign-off comparison of the final netlist with the RTL (run record "Top rtl
check: registers that synthesis folded away"); that comparison has not yet
run on a top built from the frozen RTL. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

Changes after the freeze:

* The output stage with late readies (link egress RwD port, fabric egress
  response port) keeps its word select in one register copy per 64 bits
  beside the grant register. Reason: the eleventh top's sign-off timing
  report, setup -27.0 ps at the slow corner on 38 endpoints behind the one
  grant register that selected all 630 bits of the RwD port (run record
  "Top GDS and first whole sign-off", section "Twelfth top, a trial
  through global routing").
* The south band judges each S2M response against a table of the requests
  at the device (section "Link partner"), and passes a response that fits
  none on to its slice with an opcode that the slice drops and counts.
  Reason: the bench run ``bad_tags`` failed, a DRS that named a write at the
  device retired the read that took the write's entry after its NDR, and
  responses to entries whose requests still waited at a stalled M2S port
  retired them.
* The ring stop keeps acknowledge and its answer through a core reset, and
  acknowledge falls only after request has. Reason: ``make bench-monitor``
  failed in ``core_reset``, a core reset soon after acknowledge rose changed
  the answer while the ring side could still load it.
* The output stage with late readies keeps each copy of its word select as
  a pair of registers, one per source, holds the skid words as they come
  and the port word inverted, and takes the port register's source from
  three one-hot selects. Same behaviour on every cycle. Reason: the size
  check of sign-off failed at the top, 49,421 logic cells against 48,000
  on the synthesized top of the change before; the top now synthesizes to
  44,877.
