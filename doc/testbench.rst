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
     - a core reset alone in mid-traffic, ring accesses during it, stale
       responses after it, and then core resets timed against ring reads
   * - ``ring_reset``
     - a ring reset alone in mid-traffic and mid-access
   * - ``ring``
     - every register of every stop, unknown registers and nodes, and a long
       burst with ``ring_out`` stalled
   * - ``bad_tags``
     - responses of another generation, with wrong opcodes, for free or
       out-of-range entries, duplicates, the counters past saturation, and
       then stray responses for requests that are not at the device
   * - ``latency``
     - the two latency bounds to every slice, the BISnp decision cycle, DRS
       pairs into one slice, and then mixed loads of reads and writes over
       all slices and over one slice

Figures
-------

Two runs print ``FIGURE`` lines, which ``signoff`` reports with the prefix
``bench_``. The measured values come from ``signoff run --only bench`` of
``hmb_top`` on the RTL of commit ae38798.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - figure
     - run
     - bound
     - measured
   * - ``read_bytes_per_cycle``
     - ``workload``
     - at least 63 bytes per cycle
     - 64.00
   * - ``write_bytes_per_cycle``
     - ``workload``
     - at least 63 bytes per cycle
     - 63.78
   * - ``cycles``
     - ``workload``
     - none
     - 5688
   * - ``bisnp_decision_cycles``
     - ``latency``
     - at most 8 cycles
     - 8
   * - ``mixed_bytes_per_cycle``
     - ``latency``
     - none
     - 12.80

The workload run streams sequential lines at one request per cycle against a
device that answers 250 cycles after it accepts each request, first reads and
then writes. Each figure counts fabric responses over 2,048 cycles that begin
512 cycles into the phase, once the pending tables have filled. The power
analysis takes its activity from this run, so nothing else is added to it.

BISnp decision
~~~~~~~~~~~~~~

A BISnp to a line with nothing pending must be decided in cycle 8 at the
latest, counting the south port register as cycle 1, and its BIRsp is
transferred on ``m2s_birsp`` one cycle later (Chixoy-HMB plan, section
Latency, and Chixoy-HMB interface, section Latency and throughput). The
decision register is inside the top, so the bench takes the cycle from the
ports. With ``m2s_birsp_ready`` held high the output port register loads the
BIRsp on the edge after the decision, so the decision cycle is the distance
from the BISnp transfer to the BIRsp transfer, less one. The latency run sends
one BISnp to an idle line of each slice, prints the worst decision cycle and
fails if any is later than cycle 8.

Mixed load
~~~~~~~~~~

The mixed load runs at the end of the latency run, because the bench already
has the twelve runs that ``signoff`` allows. Reads and writes of whole lines
alternate one to one, each kind over its own sequential lines, against the
250-cycle device with every ready held high. The read stream starts at a line
that folds to slice 2 and the write stream at one that folds to slice 4, so
every slice takes both kinds and a read and the write after it never go to one
slice. The load runs for 16,384 cycles, and the figure counts read responses
and write completions together over its last 4,096 (cycles 12,288 to 16,384 of
the load), so one request per cycle gives 64 bytes per cycle. The run prints
the rate of every 1,024-cycle window, so the settling can be read from the log,
and the counted cycles in which ``fab_req_ready`` was low with a request
waiting. The specification bounds only streams of one kind, so the run fails
only when nothing completes in the counted cycles.

The rate takes about 11,000 cycles to settle. In the run above the windows
read 27.38, 16.94, 16.44 and 14.94 bytes per cycle over the first 4,096
cycles, 13.44 to 14.38 up to cycle 11,264, and 12.75 to 12.88 from there on.
The load then runs once more with both streams kept to lines of slice 2, each
kind on its own lines. This one-slice load runs for 6,144 cycles and prints
its rate over the last 4,096, which was 8.56 bytes per cycle. Here the pending
entries are the limit. Slice 2 has 35.9 of its 36 entries in use on average,
and an entry lives about 270 cycles against the 250-cycle device.

Over all slices the bridge does not hold one request per cycle. Traced inside
the top, every cycle in which ``fab_req`` is held off is a write in the steer
register waiting for the beat token, which write data and DRS data share on
their way into the slices. Once the load has settled, each visit of the token
carries exactly one line. The steer gives the token up in the cycle after it
launches its write, because the read behind the write is then at its head and
the link ingress is asking. The link ingress gives it up in the cycle after it
launches its DRS, because its route register is then empty. ``s2m_drs_ready``
stays low while the route register waits for the token, so the port register
behind it does not fill. A round trip takes 10 cycles, two with each holder
and three through the relays each way, and carries one write and one read
response, which gives 12.8 bytes per cycle. Nothing else runs short, as the
counts over the counted cycles of the run above show.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - count, cycles 12,288 to 16,384 of the load
     - value
   * - cycles with ``fab_req`` held off
     - 3,276 of 4,096
   * - cycles with the token at the steer, at the link ingress and in the
       relays
     - 820, 819 and 2,457
   * - token round trips
     - 410
   * - visits to the steer and writes launched in them
     - 409 and 409
   * - visits to the link ingress and DRS launched in them
     - 410 and 410
   * - cycles with S2M DRS held off
     - 2,638
   * - cycles with S2M NDR held off
     - 0
   * - pending entries in use per slice, mean
     - 6.75 of 36
   * - merge lines in use per slice, mean
     - 0.05 of 32
   * - cycles in which the steer's request, or a DRS that holds the token,
       waits for a credit or a beat slot
     - 0

The early windows run faster because token visits then carry several lines.
In the first 250 cycles no DRS returns and the steer keeps the token, so the
reads go out in a burst and come back from the device as a burst of DRS 250
cycles later. The bunching dies out slowly over these round trips through the
device. In the second window 19 of the 89 visits to the steer carried more
than one write. The settled pattern also depends on what ran before. Started
on its own right after reset, the same load stayed at 14.0 to 14.4 bytes per
cycle from cycle 7,168 to cycle 40,960, with about one visit to the steer in
seven carrying more than one write.

Stray responses
---------------

The ``bad_tags`` run ends with six cases of stray responses. In the first
five the device sends responses of the current generation for requests that
are not at the device. They run at the end of ``bad_tags`` because of the
twelve-run limit, and ``+test=stray`` runs them alone. Every stray response
must be dropped and counted by the slice that its tag names, and every real
request must still get its own answer.

In the first case, slice 7 holds 35 reads that the device holds and one
write at the device, and four more reads wait at ``fab_req`` for an entry.
Once the write has left on M2S RwD, the device sends a DRS with the write's
tag and, two cycles later, the write's own NDR. The DRS waits in the top for
the beat token, which the write's data held last, so the NDR reaches the
slice first and frees the entry, and the next read takes it. The bench checks that this read
got the write's entry and that it returns its own data. The device model
flags a MemRd or RwD whose tag is already at the device, which is what a
read that took the stray DRS as its own leads to.

In the second case, ``m2s_req_ready`` is held low and a read of an idle line
of slice 7 is accepted, so its MemRd waits at the port. The device sends one
DRS for each of the 36 entries of slice 7, the read's entry included. All
are dropped, and the read returns the data of the DRS that follows its
MemRd.

The third case holds ``m2s_rwd_ready`` low instead. A write and then a read
of one line of slice 5 are accepted, and the device sends an NDR Cmp for
each entry of slice 5. All are dropped. The read's MemRd must not leave
before the write's RwD, and the read returns the write's data.

The last two cases send a second copy of the response that retired an
entry, while the entry already holds the next request of the same kind and
that request waits at a stalled M2S port. The slice is filled with held
reads, and the read in entry 18 is answered, so the next request must take
that entry (see Requests in chosen entries). For a read, the new read takes
entry 18 with ``m2s_req_ready`` low and a copy of the old read's DRS
follows. For a write, a write takes entry 18 and retires, then a second
write takes it with ``m2s_rwd_ready`` low, a read of that line waits behind
it, and a copy of the first write's NDR follows. The copy carries the same
tag as the waiting request, and must be dropped like any other response
for a request that has not left.

The sixth case holds a write and a read of slice 6 at the device and sends
an NDR and a DRS that name their entries with other generations. The top
drops and counts both, and the write and the read must still retire by
their own responses.

The reference model counts every forged response as a drop of the top or
of the slice that its tag names, and the run reads every register of every
stop at the end.

Core resets under a ring read
-----------------------------

A ring stop reaches its core registers through a request and acknowledge
handshake. The core side loads its answer on the edge that raises
acknowledge, and the ring side takes it once acknowledge has passed its
synchronizer. The answer must stay unchanged from the rise of acknowledge
until the ring side has taken it or dropped request, or the ring side may
sample it while it changes. A core reset of four cycles in that window is
the case to check.

The ``core_reset`` run ends with ring reads timed against such resets, and
``+test=ring_core_reset`` runs them alone. The bench sends one read and
pulls ``core_rst_n`` low for four cycles at an offset from the cycle in
which the word entered the ring. A word takes about ten core cycles to pass
a stop, so the stop of node n raises acknowledge about 10(n + 1) core cycles
after the word entered, and the offsets cover the twelve cycles from there.
The reads go to the top's ``GENERATION`` and to ``DROPPED_RESPONSES`` of
slices 0, 3 and 7, which forged responses set to one to three before each
read. Each read must return ``RING_IN_RESET``, or ``RING_OK`` with the
register's value from before or after the reset. So must a read sent as the
reset ends, and a third read must then return ``RING_OK``.

A zero-delay simulation cannot show a sampled value that changes, and the
ports show only answers that the specification allows, so the rule itself
is checked by ``hmb_tb_answer_monitor``. It is bound into every
``hmb_ring_stop``, and reports any change of ``answer_data`` or
``answer_status`` seen on a core edge after acknowledge rose while request
is still high. ``signoff`` does not accept a bench that reaches inside the
design, so the monitor is left out of the bench's file list. ``make
bench-monitor``, which ``make ci`` runs, builds the bench with the monitor
bound (Verilator, with the kit's model of the sequential cells for the clock
gate) and runs ``core_reset``, ``ring`` and ``ring_reset``. A run fails on
BENCH FAIL or on any change that the monitor reports. In this build
``core_reset`` also prints how many answer windows the stops had and how
many of them a timed reset reached, and fails if none did. With a stop that keeps acknowledge and its answer
through a core reset, the monitor reports nothing in any of the twelve
runs, and 47 of the 48 timed resets fall inside the target stop's window.
With a stop that drops acknowledge in reset and loads the answer again, it
reports the change at the first reset that falls inside a window.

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
   * - top 9, ``hmb_top_regs``, bit 9 of the read data for an address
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
