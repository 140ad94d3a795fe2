Top rtl check: registers that synthesis folded away
===================================================

The ``rtl`` check of the first routed top (run record "Top GDS and first
whole sign-off") listed 1,150 RTL registers without a partner in the final
netlist, 3 whose next state differs and 5 left undecided. The flops of the
largest group, the relays' ``lane_data_n``, are all in the netlist under
the same names, so the names were not the cause.

We traced each unmatched register's inputs in the RTL as the check reads it
(its ``read.ys`` up to the JSON) and compared them with the check's list of
67 registers that exist only in the RTL. The 1,150 are exactly the registers
that read one of those 67, with none left over. The 67 are registers that
top synthesis folds into others or finds constant, which the slice's RTL
does not contain.

.. list-table::
   :header-rows: 1

   * - RTL-only registers
     - cause in synthesis
     - unmatched registers downstream
   * - ``g_lane[*].take_high``, ``take_low``, ``take_late``, ``take_new``
       copies 1 to 4 (48)
     - each five-bit copy register is reduced to bit 0 ("Removed top 4
       bits (of 5) from FF cell", 12 times in the synthesis log); the
       ``keep`` attribute on the block does not stop it
     - 912 (``lane_data_n`` 2 x 384, ``lane_be_n`` 2 x 64, ``take_new``)
   * - ``line_grant[3:0]`` of both relays (8)
     - merged with ``line_select`` (same D input and reset)
     - 213 (``line_select``, header bits of ``line_word_n``,
       ``item_beats``, ``line_pending``, ``t2s_credit_req``), and the two
       line arbiters' pointers that "differ"
   * - ``u_reset_ctrl.core_was_running`` (1)
     - the same flop as ``core_reset_n``
     - 20 (``dropped_count``, ``stale_seen``, three in the ring stop), and
       the slices' ``core_rst_n`` macro inputs
   * - bit 54 of ``header_word_n`` and bit 630 of ``line_word_n`` in relay
       1-2 (2)
     - constant, since that relay's first slice is 0 ("Setting constant
       1-bit at position 54/630")
     - 5 in ``u_link_egress``

Fix (commit 5f5796d): each take copy has its own block, the round-robin
pointer register is kept, the reset controller uses ``core_reset_n`` for its
generation count, and the relay's header and line words hold the slot index
within the relay, from which the slice number is formed after the flops. In
a scratch synthesis of the top with these changes, the RTL registers without
a flop of the same name fell from 77 to 18 (bisnp registers held constant by
reset, which the check already paired), for 54 more flops and 21 um² of
area. Bench, coverage (99.7% of lines, 99.2% of branches) and mutants
(28 of 30, 20 of 20) pass on the new RTL in ``signoff run --only``.

Not yet run: the ``rtl`` check itself on a top built from this RTL. Not
explained: ``t2s_credit_snp``, the third register that differs, and the 5
undecided registers of the fabric ingress steer, which rest on the check's
random cycles. A bounded proof that the slot-index words match the old
behaviour timed out; the bench is the evidence there.

The difference after scan stitching
-----------------------------------

On the top routed on the seventh slice the ``rtl`` check still found one
register whose next state differs, ``t2s_credit_snp``. The check was run
with ``--only rtl`` on scratch databases of the top at each step of
placement. The floorplan and the globally placed database passed 6 of 6;
the database right after ``scan_stitch.tcl`` failed with
``t2s_credit_snp``, 6 undecided registers of the fabric ingress steer and
15 netlist registers without a partner (relay 1-2's DRS and NDR delay and
slice registers, relay 3-4's request registers, and a lockup latch).

Stitching changes only scan inputs, and the check compares with
``scan_en`` held at 0, so the function of the design does not change. What
changed is which flops are live: hierarchical synthesis keeps registers
behind relay outputs that nothing at the top reads (relay 1-2's credit,
held and tag bits of slices 4 to 7, among others), and in the floorplan
netlist their outputs drive nothing. A chain through them gives each a
load, and from then on the check no longer matched them as it had.

The top's placement now runs ``eliminate_dead_logic`` after global
placement and before stitching (commit d049545). On a scratch top of the
frozen RTL, with the placed slice's views, it removed 713 cells, 82 of
them flops, and 8 chains of 22,142 flops were stitched; ``--only rtl`` on
the stitched database then passed 6 of 6 in 41 seconds, with only the
lockup latch left without a partner and no register undecided.
