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
