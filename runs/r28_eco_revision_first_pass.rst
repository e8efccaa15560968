=====================================
R28 ECO revision of the bank, first pass
=====================================

1 Run
=====

The self-deadlock rule (specification, section 12) is an RTL patch of stage D
(eco/dir_bank.patch) and a bench patch (eco/dir_tb.patch), which eco/rtl.mk applies to a copy of
rtl/, tb/ and models/ under build/dir_bank_eco/src. ``make eco-bench`` runs every run of the
bank's bench and the rule's own run, ``self_deadlock``, on that copy with ``+revision=eco``, the
setting that turns the rule on in the reference model. The physical ECO (eco/eco.mk, flow/eco/)
starts from the bank's signed-off database. It synthesizes the patched RTL with the bank's
settings, compares the two netlists register by register, copies the changed registers' input
cones into the database, places the new cells with every other cell locked and routes the
touched nets again.

2 Result
========

The bench passes on the ECO revision's RTL: all 12 runs, among them the nine directed cases of
``self_deadlock`` (the holder's lock alone and with waiters, in the cycle after its own grant and
the one after, after a handoff, while its line waits for write-back, a waiter's lock, the M4
counterexample ``nack_after_release``, and the nack's priority over NO_WAITER). The sustained
workload gives 3.6004 G requests/s in both revisions. ``self_deadlock`` fails on the frozen RTL
(``BENCH FAIL cycle 209: ag0_gnt_hdr_valid differs``), as it must. ``signoff run
signoff/dir_bank_eco.toml --only design,bench -j 4`` passed design (14 of 14) and bench (15 of 15).

A yosys synthesis of the patched bank has 39 cells more than the base (16,765 against 16,726) and
the same 3,447 flops. The physical patch, however, is far larger, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - registers whose input changed
     - 24 (formed_opcode, formed_status, formed_valid, w_fields[11..25], w_waiter_enable,
       w_way_enable[0..3])
     - \-
   * - flops added
     - 0
     - on existing leaves and chains
   * - cells added
     - 250
     - 150
   * - cells removed
     - 197
     - \-
   * - unchanged cells moved
     - 0
     - 300
   * - router violations after four rounds
     - 214 (EOL keep-out, spacing and shorts on M2 and M3)
     - 0

The synthesis of the patched RTL restructures the decision logic, and the copied cones of the
fifteen ``w_fields`` bits alone take about 250 cells. The route stopped on a pin without an access
point in its first round (DRT-1231 at ``u_queue.request_entries[15][8]``/SI), and the two rounds
after it, with the nets within 4 um routed again, both ended at 214 violations. That route ran
before the cut-point fix of R27, which flow/eco/route.tcl does not share yet.

``scripts/eco_count`` compares an ECO database with the base. It passes the base against itself
(0 added, removed and moved), and ``make eco-count-selftest`` shows it reject
tests/cases/eco_count_over.tcl's database (151 buffers and one flop added)::

    FAIL 152 cells added, over 150; 301 cells moved, over 300; 1 new flops off a base clock leaf or scan chain

3 Open
======

- The patch must be made inside the existing logic, not by copying synthesized cones: the rule
  adds one term to the lock outcomes and one nack cause, which the 39-cell difference of a whole
  synthesis bounds, against the 250 cells copied here.
- The route must reach 0 violations; the cut-point step of R27 belongs in flow/eco/route.tcl too.
- The [frozen] exception list of signoff/dir_bank_eco.toml names the cells removed from R23's
  base, and must be written again from build/dir_bank_eco/reports/eco_patch.txt once the base
  of R27 is in place. Routing layers are not yet kept in [frozen].
- Not run: the ECO revision's timing at SS and FF, its equivalence, its full sign-off, the top's
  ECO revision and the hand-off views.
