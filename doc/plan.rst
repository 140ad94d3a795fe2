Chixoy-HMB plan
===============

Slice boundary
--------------

Every slice port is registered inside the slice, and flow control across the
boundary uses credits, so no combinational path crosses the slice edge. A
credit is a one-cycle pulse that returns one slot. Each class of traffic has its
own credits, and the reset value of every credit counter is the slot count in
``hmb_pkg``.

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
       from ``tag[5:0]``. A DRS is sent only with a response credit
       (``T2S_RSP_LINES`` per slice, returned on ``s2t_credit_rsp`` when a
       response line has left the slice). An NDR needs no credit.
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
     - An M2S header: MemRd (``s2t_req_write`` low) or a drained write line
       (high), sent only with one of ``S2T_REQ_CREDITS`` credits, which the
       top returns on ``t2s_credit_req``. A write header is followed by two
       request beats on ``s2t_dat_`` with the line's byte valids in
       ``s2t_dat_be``; the top sends MemWr when all 64 are set and MemWrPtl
       otherwise.
   * - ``s2t_dat_``
     - One beat per cycle, same class and order rules as ``t2s_dat_``.
       Response beats carry read data.
   * - ``s2t_rsp_``
     - A fabric response header, sent only with one of ``S2T_RSP_CREDITS``
       credits (returned on ``t2s_credit_rsp``). A read response is followed by
       two response beats; a write completion has none.
   * - ``s2t_snp_``
     - ``s2t_snp_valid`` with ``s2t_snp_result`` (miss, held or error)
       answers each snoop. ``s2t_snp_release`` with ``s2t_snp_bitag`` is a
       deferred BIRsp that is now due, sent only with one of
       ``S2T_SNP_CREDITS`` credits (returned on ``t2s_credit_snp``). Both may
       be high in one cycle.

The link tag leaves the slice as a six-bit entry index. The top adds the slice
number and the generation on the way out and removes them on the way in, so
all eight slices are identical. The ring uses hop counts rather than node
numbers for the same reason.

A read is allocated on the edge after the one that takes its header into the
slice's input register, and its MemRd header is loaded into the slice's output
register on the edge after that, when nothing else competes.
