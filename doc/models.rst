Protocol models
===============

The slice's ordering rules are checked in two Murphi models before its RTL
is trusted. The message model follows one line through the bridge and the
device one message at a time. The pipeline model steps the slice clock by
clock with all of its tables, so it also sees the cases where two events meet
in one cycle. Both are explored exhaustively by rumur, and
``make -C model run`` builds and runs them in about four minutes on two
threads.

Message model
-------------

``model/hmb_messages.m`` holds one line. The fabric sends one read and two
writes to it in any order, each write with any byte enables including none,
and the device sends one BISnp at any time. Requests reach the device and
responses come back through unordered channels, so the device takes requests
and the bridge takes responses in any order. The bridge follows the plan's
rules in atomic steps:

* A new request joins the line's chain behind its tail, or becomes its head.
* A write merges into an unissued write at the tail whose line has no merge
  pending, and otherwise takes an entry of its own.
* Write data reach the line in arrival order, and the write is then
  completed on the fabric.
* The head is issued, a write only once its data are in and no merge is
  pending.
* A response retires the head and releases its successor.
* A BISnp stores its BITag in the youngest posted write or entry in flight,
  or is answered at once.

A message that its receiver does not expect stops the check. These are a
response for an entry that is not at the device or of the wrong kind, a
second request of the line at the device, write data for a line that is no
longer filling, and a second BIRsp. The model leaves out cycle timing, table
sizes, stray responses and resets.

Pipeline model
--------------

``model/hmb_pipeline.m`` has one rule per clock edge. Every decision in a
cycle reads the registers as they were before the edge, and the merge rows
are read before they are written, as the macro does. The slice's inputs are
loaded between two edges by separate rules, at most one request header and
one write beat per cycle.

.. list-table:: What one cycle does
   :header-rows: 1
   :widths: 18 42 40

   * - step
     - decided from
     - loaded at the edge
   * - retire
     - a response in the ``t2s_rsp`` register that fits an entry in flight
     - entry freed, or kept until its BIRsp is sent, and its successor
       released
   * - issue
     - any eligible head (a read, or a write that is posted, whose line has
       no merge pending, while no drain is in its second cycle)
     - entry in flight, and row 0 of a write's line read
   * - drain
     - the write selected in the cycle before
     - row 1 and the valid row read, line freed
   * - allocation
     - the oldest request in the queue and the tail of its line
     - a merge into the tail, or a new entry as head or blocked tail
   * - beat write
     - the oldest allocated write with a beat waiting
     - one row, and with the second beat the valid row and the fabric
       completion
   * - conflict check
     - a BISnp in the ``t2s_snp`` register
     - BITag held in the youngest posted write or entry in flight, or a miss
       and an immediate BIRsp
   * - release
     - an entry that retires holding the BITag, or one already waiting
     - BIRsp, when a release credit is there

The tables are as small as the collisions allow: three pending entries with
their next pointers, a tag pool, two merge lines with their free list,
valid rows and merge-pending bits, and a request queue of two slots. A line
is two bytes, one per beat. The first run puts two reads and three writes on
one line, and the second three writes on two lines. Each write enables the
low half or the whole line. One BISnp is sent, and at most one stray response.

The surroundings are free wherever the plan leaves them free. Beats lag
their header by any number of cycles, in header order. The device answers
the entries in flight in any order and after any delay, a write only after
its drain has read the valid row. The issue arbiter may take any eligible
head, or none for want of an output credit, and a due BIRsp may wait for its
release credit. The stray response names an entry that is not in flight, an
entry in flight with the other kind, or an index beyond the table.

The pipeline model leaves these out:

* Core and ring resets, and the tag's generation.
* A second BISnp to a line, which is answered at once and counted.
* The top, with its steering, BISnp gather, arbiters and credit round trips.
  A freed queue slot can be refilled in the next cycle, earlier than the
  real credit return.
* The response buffer, DRS beats and the ``s2t_rsp`` and ``s2t_dat``
  credits, so responses and completions leave the slice at once.
* Byte enables other than the low half and the whole line. The message
  model also covers writes with none.
* Allocation of other than the lowest free entry and line, since any other
  choice renames the same behavior.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - A second request of one line at the device is an error, from its
       issue until its response retires it.
   * - order
     - The device performs the requests of a line in the order in which the
       fabric port accepted them.
   * - data
     - A read returns, for each byte, the last earlier write, or the
       device's value where there was none. When everything has completed,
       the device's line equals the last write. In the pipeline, a beat may
       not reach a line that has been selected for issue, and a stale valid
       row may never be read.
   * - BIRsp
     - Every write to the snooped line that was completed on the fabric when
       the BISnp was checked has been performed at the device when the
       BIRsp is sent. The pipeline counts completions up to the edge that
       registers the snoop's result.
   * - deadlock
     - Rumur's deadlock detection, with a rule that starts again once
       everything is done, so every request completes and the BISnp is
       answered. The pipeline also checks its chains: one tail per line,
       and a predecessor for every blocked entry.
   * - coverage
     - Each pipeline run must reach ten same-cycle cases, written as cover
       properties, among them a retire or a merge-pending write meeting an
       allocation, a merge meeting an issue, and a BISnp meeting a retire,
       an issue, a merge or an allocation. A case that is not reached fails
       the run.

Decisions
---------

The plan left the following open. The models take them as rules, and the
RTL must follow them.

#. Every write entry counts as a posted write for the conflict check from
   the edge that allocates it until its NDR retires it, whether or not its
   beats are written.
#. The youngest holder is the candidate allocated last on the line. The
   check does not see an entry allocated in its own cycle, and it leaves out
   an entry retired by a fitting response in that cycle. A head selected in
   that cycle counts as not yet in flight, which only matters for a read.
#. Merge-pending is set by a merge and cleared on the edge that writes the
   merging write's second beat and valid row. The allocating write's own
   beats are tracked in its entry by a posted flag. A write may merge into a
   tail whose own beats are still being written, because beats are written
   in header order.
#. A write head is eligible for issue only when it is posted, its line has
   no merge pending, and no drain is in its second cycle.
#. Beats are written one row per cycle in header order, from the cycle
   after the allocation or merge. The valid row goes with the second beat,
   written whole on allocation and as ones under the byte enables on a
   merge, and the write's fabric completion is due on that edge.
#. The drain reads row 0 on the issue edge and row 1 with the valid row on
   the next one, and frees the line on that edge. Reading the valid row with
   the last data row is enough, because no beat can reach a line once it is
   selected.
#. A request queue slot is free again once its header is allocated or
   merged and, for a write, both beats are written.
#. An entry or a line freed on an edge can be allocated from the next cycle
   on.
#. A held entry that retires releases its successor at once and leaves its
   chain. It stays allocated, neither a tail nor a candidate, until its
   BIRsp is sent with a credit, and one BIRsp is sent per cycle.
#. A response that fits no entry changes nothing. It does not make a tail
   absent, and it does not take an entry out of the conflict check.
#. The BIRsp rule in the BISnp section of *Chixoy-HMB interface* is read at
   the slice as above. A write completed no later than the edge that
   registers the snoop's result must be retired by its NDR first. The
   testbench checks the port form, in which a write whose completion was
   transferred on ``fab_rsp`` before the BISnp was transferred on
   ``s2m_bisnp`` must have its NDR transferred before the BIRsp.

Counterexamples
---------------

We first ran the rules as first planned, each alone, and kept what the
checker found. The Makefile runs these versions again and fails unless each
still stops on its counterexample. Each trace is written up as a directed
test in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - original rule
     - first failing check
     - fixing rule
     - case
   * - a tail that retires in the same cycle still counts as the tail
     - a blocked entry without a predecessor, which deadlocks the line
     - such a tail counts as absent, so the new request is a head
     - ``same_cycle_retire.txt``
   * - only an entry in flight holds the BITag
     - a BIRsp before a completed write reached the device (both models)
     - the youngest posted write or entry in flight holds it
     - ``bisnp_posted_write.txt``
   * - a write merges into any unissued write at the tail
     - a beat written after its line was selected
     - no merge into a tail selected or released in that cycle
     - ``merge_into_selected_tail.txt``
   * - a merge does not look at merge-pending
     - a beat written after its line was selected
     - a write merges only while merge-pending is clear
     - ``second_merge_while_pending.txt``

The two merge hazards are caught by the end-to-end checks too. Without the
direct check on beats, the second merge ends in a read that returns stale
data, and the merge into a selected tail ends with a late beat writing into
the line of a later write, whose valid row is then read stale. Without the
chain check, the retire hazard ends in a deadlock.

Runs
----

Figures are from one ``make run`` with rumur 2025.02.02, the verifiers
compiled with ``gcc -O2 -mcx16`` and run on two threads of a shared machine.
The whole run from a clean build takes 3 minutes 54 seconds, and the largest
verifier peaks at 460 MB. Each run has a limit of five minutes.
Counterexamples are searched on one thread, so their traces repeat from run
to run.

.. list-table::
   :header-rows: 1
   :widths: 36 34 15 15

   * - run
     - size
     - states
     - time (s)
   * - ``hmb_messages``
     - one line, one read, two writes
     - 12,644
     - under 1
   * - ``hmb_pipeline``
     - one line, two reads, three writes
     - 6,132,760
     - 110
   * - ``hmb_pipeline_two_lines``
     - two lines, three writes
     - 2,691,842
     - 43
   * - original BISnp rule, message model
     - as ``hmb_messages``
     - 590
     - under 1
   * - original retire rule
     - as ``hmb_pipeline``
     - 1,699
     - under 1
   * - original BISnp rule
     - as ``hmb_pipeline``
     - 4,199
     - under 1
   * - original merge into a selected tail
     - as ``hmb_pipeline``
     - 29,383
     - under 1
   * - original merge while pending
     - as ``hmb_pipeline``
     - 309,773
     - 8

A trace in the build folder lists the rules in order. Each ``clock`` rule is
one edge, ``select`` names the entry chosen for issue (the table size means
none), and the input rules that fire before it load the registers for that
cycle.
