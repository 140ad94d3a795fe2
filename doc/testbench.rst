Chixoy-HMB testbench
====================

The testbench drives ``hmb_top`` from three partner models: the fabric, the
link partner with the device behind it, and a ring host. Every transfer at the
ports goes through the reference model, which is written from the interface
specification and checks data, order, tags, BIRsp timing and register
contents. The slice has no bench of its own. It is checked where it sits in the
top, and the slice's sign-off runs the same bench with ``dut.u_slice_0`` as its
instance. Each run is one ``+test=NAME`` and ends in ``BENCH PASS`` or
``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``workload``
     - sequential reads, then sequential writes, against a device that answers
       after 250 cycles, and the two throughput figures
   * - ``random``, seeds 1 and 2
     - random reads, writes and BISnps over a few lines per slice, with
       reordered and poisoned responses and random ready on every channel
   * - ``collide``
     - each pair of request kinds on one line, merges while M2S RwD is
       stalled, requests around the retire of their line's only entry, and a
       retire chain in every slice
   * - ``bisnp``
     - BISnps against reads in flight, posted writes, the same-cycle retire,
       second BISnps, and every address bit
   * - ``backpressure``
     - every output stalled at random, a stalled ``fab_rsp`` backing up into
       S2M DRS, and BIRsps piling up
   * - ``full``
     - a full slice, more writes in flight than merge lines, every slice full
       of reads, a merge into every entry of every slice, and a wrap of the
       read arbiter
   * - ``core_reset``
     - a core reset alone in mid-traffic, ring accesses during it, and stale
       responses after it
   * - ``ring_reset``
     - a ring reset alone in mid-traffic and mid-access
   * - ``ring``
     - every register of every stop, unknown registers and nodes, and a long
       burst with ``ring_out`` stalled
   * - ``bad_tags``
     - responses of another generation, with wrong opcodes, for free or
       out-of-range entries, duplicates, and the counters past saturation
   * - ``latency``
     - the two latency bounds to every slice, and DRS pairs into one slice

Requests in chosen entries
--------------------------

Some cases need a request in a given pending entry. The bench fills an idle
slice with 36 reads whose data the device holds, and reads the entry of each
from its tag at ``m2s_req``. When the device answers some of those reads, their
entries are the only free ones, so the next requests to the slice must take
them. For example, to make entry 19 the tail of a merge, the read in entry 19 is
answered and a write to the line of another held read follows. It takes entry
19 and waits behind that read. Once a spare entry is freed, a second write to
the line must merge into it.

The interface specification lets either outcome stand where timing decides a
merge. In the case above nothing is timing-dependent: the earlier write is an
unissued tail, blocked behind a held read, with no merge under way. The merge
rule of the plan then requires the merge, and the bench checks that both writes
leave in one RwD.

The retire chain sends reads of one line, each accepted in the cycle in which
the DRS of the one before reaches the slice, so that it meets a tail that
retires in the same cycle. The offset from the DRS comes from two latencies
that the bench measures first on that slice: from a DRS to the MemRd of the
read waiting behind it, and from a read on an idle line to its MemRd. A step
counts only when the DRS and the read were transferred in the planned cycles,
and the chain goes on until every entry has been such a tail.

Mutants that no test can catch
------------------------------

These mutants change no behaviour that the specification defines at the ports,
so no bench can catch them. The numbers are those of the default draw.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why the ports cannot show it
   * - slice 19, ``hmb_slice_ingress``, the slot compare in
       ``last_beat_arriving`` stuck at 1
     - Write beats arrive in the order of their headers and go to the oldest
       queued write that lacks one. When the second beat of the other slot
       arrives, the head slot is a read or already has both beats, so its
       ``head_ready`` is already set.
   * - slice 92, ``hmb_response_buffer``, ``drop[0]`` stuck at 0 in
       ``send_beat``
     - ``header_sent`` is set only by the grant of a line that is not dropped
       and clears when that line leaves. A line's drop bit changes only with a
       third DRS header, which the two response credits rule out.
   * - slice 105, ``hmb_response_buffer``, ``busy[1]`` stuck at 1 in
       ``out_complete``
     - The header sets ``busy``, and the first beat of a DRS comes in the
       header's cycle or later (slice boundary rules in the plan), so the beat
       count of a line reaches two only while the line is busy.
   * - top 10, ``hmb_top_regs``, bit 9 of the read data for an address
       with no register
     - Only a read of an unknown top register returns this value, with status
       3. The interface specification leaves the data of such a read open.
   * - top 20, ``hmb_clock_gate``, clock inverted in the gate of the high
       answer half of slice 0 in relay 1-2
     - The register loads the same data on the falling edge instead of the
       next rising edge. The relay's response grant comes from a flop, so the
       register is read only from the cycle after its load, and the next load
       waits for the slice's response credit. A zero-delay simulation cannot
       tell the two apart. Static timing would see a half-cycle path.

Several mutants of the default draw act on a single pending entry: slice 8 (a
bit of the read arbiter's prefix OR, seen only by entry 27), slice 21
(``released`` of entry 19 in ``mergeable``), slice 24 (``retire`` of entry 26
in ``tail_match``) and top 1 (the merge-pending clear of entry 6 in slice 4).
Random traffic rarely puts the right request in such an entry, which is why
the read arbiter wrap, the merges into every entry and the retire chain place
their requests entry by entry.
