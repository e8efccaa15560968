=======================
R24 Surviving mutants
=======================

The mutants checks of R23's sign-off runs left one survivor in the bank's draw and one in the
top's draw. Neither can change a port of the block, so neither is answered by a bench case. The
data valid mutant is proved equivalent to the design by an equivalence run of the release path,
and the handoff credit mutant by the counting argument of section 3, which an induction run
checks. The RTL, the bench and the mutant draw are unchanged.

1 The survivors
===============

The two survivors, as the sign-off reports give them, are listed below. The switch's own draw
caught all 30 of its mutants, so the data valid survivor is drawn at the top, where the switch
stands inside the block.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Level
     - Number
     - Change (mutants.csv)
   * - dir_bank
     - 28 (all)
     - ``rtl/dir_bank.sv:490: reset_n stuck at 0 as the condition of 'if (!reset_n) begin', in
       the logic of handoff_pending``
   * - dir_top
     - 25 (all)
     - ``rtl/dir_switch_bank_request.sv:129: u_switch.u_bank_request0.release_granted stuck at 1
       in 'release_granted | second_flit_q', in the logic of
       u_switch.u_bank_request0.req_data_valid``

Both reports pass their bars with them (``29 of 30 caught``, control ``20 of 20 caught``).

2 Bank 0's data valid held high
===============================

2.1 Why no port shows it
------------------------

The mutant drives bank 0's request data valid high in every cycle in which the switch's output
registers are out of reset. The bank reads that valid only where it writes a data flit into the
handoff buffer, together with a release header in I or the cycle after it. In the design a release
in I always has its flit 0 valid beside it, and its flit 1 valid in the next cycle, because the
arbiter grants a release only when the data channel is free and sends flit 1 in the following
cycle (interface specification, section 6.2). Every other cycle of the valid is ignored, so the
mutant writes exactly the rows that the design writes.

The one exception is a core reset of a single cycle at the partitions. Internal state of the switch
leaves reset one edge after its output registers (specification, section 4.1), so a release granted
in the cycle after such a reset still reaches the bank, but the register that sends its flit 1
valid has been cleared. The
synchronizer keeps the partitions' reset low for at least two cycles (interface specification,
section 10.1), and the block never gives them such a reset while scan_mode is 0.

2.2 Equivalence run
-------------------

``formal/dir_release_path.sv`` joins bank 0's request arbiter and the bank as the top does, with
the core reset synchronizer, the switch's registered state reset, scan_mode and scan_en at 0, and
the ingress heads, the write-back dones and the response credits as free inputs. The release bit
of each head is decoded from its opcode, as the ingress does when the header enters.
``formal/data_valid_equiv.tcl`` reads it with the RTL as it is, turns the register files into
pins (both copies then get the same read data, and every register file input is compared), copies
the design, applies the mutant with Yosys's ``mutate`` to the OR cell that feeds
``u_bank_request0.req_data_valid``, and matches every signal of the two copies except that valid
and its register in the bank. It proves the first ten cycles from a start of zeros with ``sat``,
then the induction step with ``equiv_induct``. The rest of the block sees the arbiter and the bank
only through the outputs of this path, so equal outputs mean equal ports. It runs from the project's root on one thread in
about four minutes:

.. code-block:: text

   WORK_DIR=FOLDER yosys -c formal/data_valid_equiv.tcl

Its log ends as follows:

.. code-block:: text

   SAT proof finished - no model found: SUCCESS!
   Proving induction step 8. (6510528 clauses over 2527271 variables)
   Proof for induction step holds. Entire workset of 9 cells proven!
   Found 17846 $equiv cells in equiv:
     Of those cells 17846 are proven and 0 are unproven.
     Equivalence successfully proven!

The nine cells that needed eight steps are bank 0's handoff buffer write enables. A first run
with six steps left them unproven. The step starts from any state of the synchronizer, and eight
cycles cover its flops and the four cycles from a grant to the write of flit 1, which is the
likely reason. It was not examined further.

``tests/cases/dir_release_path_short_reset.sv`` is the same path with the partitions' reset taken
straight from the port. Run with ``HARNESS`` set to it, the check fails on those write enables:

.. code-block:: text

   Proving induction step 10. (7971191 clauses over 3093602 variables)
   Proof for induction step failed. Trying to prove individual $equiv from workset.
     Of those cells 17829 are proven and 9 are unproven.
   ERROR: Found 9 unproven $equiv cells in 'equiv_status -assert'.

The failure also shows that the mutation is applied, since an unmutated copy would prove at once.

3 Bank handoff credits owed held at 32
======================================

3.1 What the mutant changes
---------------------------

The mutant holds the bank's count of handoff credits owed at its reset value, HANDOFF_LINES (32),
so after the clear sweep the bank sends a handoff credit in every cycle. The pulse goes only to the
bank's request arbiter in the switch, whose handoff count serves only one rule: a release is
eligible only while the bank's handoff credit count is above 0 (interface specification,
section 6.2). Every candidate, release or not, also needs the request credit count above 0. The
mutant can therefore change a grant only in a cycle in which the design holds no handoff credit for
the bank but at least one request credit. Section 10.5 of the specification states that this never
happens at REQ_QUEUE_DEPTH 24. The argument below shows it from the rules of the interface
specification, sections 6.2 and 6.3, and the specification's section 6.7.

3.2 Proof
---------

For one bank, count at the start of a cycle:

- Cr and Ch, the request and handoff credits that the switch holds, a pulse registered in that
  cycle included.
- N, the requests that the switch has granted and the bank has not yet issued (in the switch's
  output register, in I or in the request queue), and B, the releases among them.
- L, the issued releases that still hold a handoff line (in D, in W, in the response queue, or
  read out in the cycle after the response engine took them).
- pr and ph, the request and handoff credits that the bank owes and has not sent, and Pr and Ph,
  the same with the pulse that the bank sent in the previous cycle added.

Every credit is in exactly one of these places, and a core reset clears them all together, so
Cr + N + Pr = 24 and Ch + B + L + Ph = 32 in every cycle. If Ch = 0 and Cr >= 1, then
32 - L - Ph = B <= N <= 23 - Pr, that is L + Ph - Pr >= 9.

Let K = L + ph - pr. In one cycle a release may issue (its line joins L), a request may issue (its
credit joins pr), lines may be freed (each moves from L to ph), and the bank sends at most one
credit of each kind. Then L + Ph - Pr in the next cycle is K plus one for an issued release, minus
one for an issued request, so it is never more than K. It is enough that K <= 8 in every cycle.

After a core reset L = 0, ph = 32 and pr = 24, so K = 8, and K stays so through the sweep, in which
nothing issues and no credit is sent. From then on K changes by the issued release, minus the
issued request, minus the handoff credit sent, plus the request credit sent. The bank sends a
handoff credit in every cycle in which it owes one or frees a line. K therefore rises only in a
cycle in which ph = 0, no line is freed and a request credit is sent, and then by exactly one,
in one of two cases:

- A release issues. Q issues only while R + d + w < 8 (section 6.3), and no line is being read
  out, since none is freed. Every line of L lies in D, W or the response queue, so L <= 7 and the
  new K is at most L + 1 - pr <= 8.
- No request issues, and pr >= 1, since a request credit is sent. The new K is at most
  L + 1 - pr <= L. The same issue rule keeps R + d + w <= 8 in every cycle, and no line is being
  read out, so L <= 8.

K therefore never exceeds 8, and L + Ph - Pr never reaches 9. The design never holds a request
credit for a bank without a handoff credit, bank 0's arbiter makes the same grants with the
mutant, and no port changes. The argument assumes, as section 2.1 does, that the partitions'
reset lasts at least two cycles, so that no request is in flight between the switch and the bank
when their counts leave reset.

3.3 Check by induction
----------------------

``formal/dir_handoff_credit_check.sv`` states the counts of section 3.2 as assertions on the
release path of section 2.2 (the two sums, the bound on K, R + d + w <= 8, the queue pointers, the
sweep, the synchronizer's states and the registered resets), together with the property that bank
0's arbiter never holds a request credit without a handoff credit. It assumes that at most one
directory way hits, which the specification's rule that a line stays in one way gives, because the
register files are free inputs there. ``formal/handoff_credit.sby`` runs it from the project's root
with ``sby -d FOLDER -f formal/handoff_credit.sby``: induction of two steps with Yices, and ABC's PDR
beside it. The induction passed in 23 minutes, every assertion and the property together:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

PDR alone proved 19 of the 22 assertions in the same time and kept timing out on the two sums and
the property. The first rounds of the induction found counterexamples from unreachable states
(queue pointers past entry 23, a W response without W valid, a reset of one cycle from a free
synchronizer state), and each led to one of the assertions above.

``tests/cases/dir_handoff_credit_check_tight.sv`` sets the bound on K one short. With the
configuration's check file pointed at it, both engines fail it in half a minute, PDR on the counts
that every reset gives:

.. code-block:: text

   summary:   failed assertion dir_handoff_credit_check._witness_.check_3599 at
              dir_handoff_credit_check.sv:155.7-155.85 step 5
   DONE (FAIL, rc=2)

4 Result
========

The survivors before and after this run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 38

   * - Mutant
     - Draw
     - Before (R23)
     - After
   * - handoff credits owed held at 32
     - dir_bank 28
     - survived, undecided
     - survives in the draw, and changes no port by the proof of section 3, checked by induction
   * - bank 0 data valid held high
     - dir_top 25
     - survived, undecided
     - survives in the draw, and is proved equivalent at every output of the release path
       (section 2.2)

The mutants figures stay at 29 of 30 for the bank and the top, and 30 of 30 for the switch.

5 Not run
=========

No bench case was added, since no port test can kill either mutant, so the bench and mutants
checks were not run again and the figures of section 4 are R23's. The RTL and the bench are those
of R23, so the sustained workload's figures are unchanged. The induction of section 3.3 assumes
that at most one directory way hits, which rests on the directory's contents and is not proved
here. Both arguments hold in the functional mode only, with scan_mode at 0.
