Chixoy-HMB design review
========================

The plan was reviewed before design work, and again after the changes to the
spine relays, the link tag and the merge rule. Each row gives a failing case
from the review, its severity, its fix and the bench run or flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - no.
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Every entry of slice 5 holds a read. A write to slice 5 cannot
       allocate and holds the shared ``t2s_dat_`` credits, so the DRS that
       would free an entry cannot enter. S2M DRS stalls, NDR stalls behind it, and the device
       stops completing writes.
     - high
     - Two credit classes on each slice data bus, with response space always
       reserved. Each S2M channel has its own path into the slices, and the
       link partner accepts M2S Req and RwD without waiting for a BIRsp.
     - ``+test=full``, ``+test=backpressure``
   * - 2
     - R1 (line A, head and tail) retires in the cycle in which R2 (line A)
       is allocated behind it. The retire read an empty next pointer, so R2 is
       never released and line A blocks until the slice is full.
     - high
     - A tail that retires in the same cycle counts as absent, and R2 is
       allocated as a head.
     - pipeline model, ``+test=collide``
   * - 3
     - W2 (line A) is selected for issue while W3 (line A) sees it as
       unissued and merges. The drain reads the rows before W3's beats are
       written, and W3, already completed on the fabric, is lost.
     - high
     - No merge into a tail that is selected or released in that cycle. A
       merge-pending bit holds issue until the merged beats and valid row are
       written, and the valid row is read after the data rows.
     - pipeline model, ``+test=collide``, ``+test=random +seed=1``
   * - 4
     - Read R of line A is in flight with write W of A posted behind it. A
       BISnp of A is answered when R retires, before W's MemWr, so W later
       overwrites a device write made after the BIRsp.
     - high
     - Each BISnp is compared with every pending entry. Its BITag is kept in
       the youngest posted write or in-flight entry of the line and released
       when that entry retires.
     - message model, ``+test=bisnp``
   * - 5
     - With 40 entries, a write in entry 35 needs rows 70 and 71 of a 64-row
       macro and overwrites line 3.
     - high
     - The write-merge buffer has its own free list of 32 lines, and each
       entry stores its line index. A line is freed when it has drained.
     - ``+test=full``
   * - 6
     - A read entry is held for 250 cycles at the device and about a dozen
       in the bridge. With 32 entries per slice the bridge reaches only about
       62 bytes per cycle, and the earlier limit of 62 did not catch it.
     - high
     - E is sized so that 8E covers the entry lifetime (planned at 36), the
       limit is 63 bytes per cycle each way over at least 2,048 cycles, and a
       request queue of two refills a freed entry at once.
     - ``+test=workload``
   * - 7
     - After a core reset alone, entry 7 is reused while the old DRS is still
       coming. A duplicate NDR puts an index in the free list twice, and an
       index beyond E addresses no entry.
     - high
     - The fabric port and the link layer share the core reset. Any response
       that fits no entry in flight is dropped with its beats and counted in a
       sticky register.
     - ``+test=bad_tags``, ``+test=core_reset``
   * - 8
     - A ring word sent in the first cycle after a ring reset is cleared by the
       stop, and a ring read of a core register during a core reset never
       completes.
     - high
     - Valid and ready at every ring hop, ready low in reset, and an access to
       a core register during a core reset is answered at once with status
       ``in reset``.
     - ``+test=ring``, ``+test=ring_reset``, ``+test=core_reset``
   * - 9
     - With each slice's data buses running the length of the spine, a cut
       between rows 3 and 4 crosses about 3,350 signals against 2,953 usable
       M7 tracks.
     - high
     - Fabric requests and DRS lines pass both relays on shared line buses,
       each relay sends its own M2S and fabric response lines to the bands,
       and the slice buses end at their relay. The plan keeps a track table
       per cut on M3, M5 and M7 at no more than 70% use.
     - top placement run
   * - 10
     - A slice outline sized at 54% from the synthesized cells comes out near
       65% once scan, the clock tree and hold repair are added.
     - high
     - The outline is fixed at RTL freeze from a trial slice that is placed,
       scan-stitched, clock-tree built and hold-repaired.
     - trial slice to routing, floorplan check (``scripts/check_floorplan``)
   * - 11
     - A raw insertion budget of 560 ps reads 588 ps with the 5% derate,
       which leaves 2 ps for the 25 to 40 ps by which slice views have
       differed from flat timing.
     - medium
     - Budgets are set in derated terms (260 ps and 275 ps raw), and slice
       views are written without ``set_driving_cell``, one corner per session.
     - clock tree run
   * - 12
     - The slice's 920 pins need the spine-facing edge on M4, but with the
       macro row reaching that edge only 76 um of it is free.
     - medium
     - The macro row starts at the outer edge, at least 20 um of logic lies
       between it and the spine-facing edge, and the plan gives a pin budget
       for each segment of that edge.
     - slice placement run, floorplan check (``scripts/check_floorplan``)
   * - 13
     - With a relay in every slice row, a request to row 4 passes four relays
       on its way south, and a BISnp from row 1 passes four relays each way.
       Both latency bounds are broken.
     - high
     - One relay per pair of rows on every spine bus (rows 1-2 and rows 3-4).
     - ``+test=latency``
   * - 14
     - After a core reset, a response to a request from before the reset
       carries the tag of a new read and is taken as its data.
     - high
     - The link tag carries a generation in ``tag[15:9]``, which advances at
       the end of each core reset. A response with another generation is
       dropped at the top and counted.
     - ``+test=core_reset``, ``+test=bad_tags``
   * - 15
     - Two writes merge into one line in quick succession. The first merge to
       finish clears the single merge-pending bit, the line drains, and the
       second write's data are lost.
     - high
     - A write merges only while the line's merge-pending bit is clear, and
       otherwise becomes a new blocked tail.
     - ``+test=collide``, pipeline model
