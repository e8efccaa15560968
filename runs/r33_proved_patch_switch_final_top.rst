=====================================================================
R33 The ECO patch by proof, the switch's final database, the top
=====================================================================

The build folder kept R32's databases: the bank's final database (SIGNOFF PASS in R32), the
switch's routed database (0 violations) and the ECO revision's folder. This run found and mended
two faults of the ECO revision's patch stage, took the switch through its ECO and finish stages
and sign-off, and built the top on both partitions' new final databases. The switch ran at ten
threads, the ECO revision at four, the top at eight, and the sign-off runs at four, side by
side. The figures below come from the logs and reports of ``build/`` at the commits named.

1 The ECO revision's patch
==========================

R32 ended with ``SIGNOFF FAIL dir_bank-eco``: structure found a combinational loop through
``eco_3`` and ``eco_5``, and equivalence, the RTL comparison and gate simulation failed.

First fault (commit ``1f86e97``): the final netlist had ``eco_3`` (AO21, output
``eco_net_4``) with its B input from ``eco_5``, an AND2 of ``_09757_`` and ``eco_net_4``
itself. ``rebuild`` in ``flow/eco/patch.tcl`` put the output of a copied gate into the pool of
nets that resubstitution may read before it built that gate's inputs; an input that implies
the output equals the output ANDed with another net, so resubstitution found it. The output
now joins the pool after its inputs are built. The patch then added 18 cells and removed 3.

Sign-off on that patch (``signoff run signoff/dir_bank_eco.toml -j 4 --record``):
``SIGNOFF FAIL dir_bank-eco: 26 passed; failed: gatesim, equiv, rtl``. Structure passed (no
loop); gate simulation failed only in ``test=self_deadlock`` (cycle 821, case
``holder_lock_waiters_full``: ``ag1_gnt_hdr_valid`` 1 in the design, 0 in the model);
equivalence named 238 registers and 52 macro inputs.

Second fault: the patch decides by simulated signatures (6,144 random bits at the cut points)
which endpoints changed and which database nets have the function of a new netlist's net. A
lock that hits a line held by its own requester needs a tag match, the held state, the holder
equal to the requester and the lock opcode at once, which the random words seldom give: the
patch took ``u_lookup.w_first_waiter`` as unchanged, and nets of different function but equal
signature could be reused. Fix (commit ``47891a8``, ``flow/eco/prove.tcl``): the stage writes
the two functions of each candidate over the cut points as Verilog and has Yosys prove them
equal (``equiv_make``, ``equiv_simple``, ``equiv_status``) before it uses them: every endpoint
whose signatures agree, every database net taken for a net of the new netlist or its inverse,
and every two-input resubstitution. A Yosys run that fails or a status that does not account
for every pair stops the stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``logs/patch.log``, ``reports/eco_patch.txt``)
     - R32, loop fixed
     - R33, by proof
   * - endpoints changed
     - 10
     - 11 (``u_lookup.w_first_waiter`` added)
   * - proofs
     - none
     - 5,381 pairs in 31 Yosys runs; 152 not proved (candidates refused); the first run,
       5,175 endpoint pairs, took about 2.5 minutes
   * - cells added, removed, moved
     - 18, 3, 0
     - 21, 4, 0 (``scripts/eco_count``: PASS)
   * - nets routed again; route
     - 551; 0 violations
     - 752; 1,507, 89, 43, 0 violations
   * - timing (``reports/eco_timing_*.txt``)
     - setup +6.0 ps
     - setup +30.4 ps SS (``u_lookup.w_way_enable[1]``), hold +5.6 ps FF

The [frozen] exceptions in ``signoff/dir_bank_eco.toml`` are the 4 removed cells, written by
``scripts/eco_frozen_except`` from the patch report; ``make dir_bank_eco-frozen`` passes.

Sign-off (``signoff run signoff/dir_bank_eco.toml -j 4 --record``, excerpt in
``r33_dir_bank_eco_signoff.txt``): ``SIGNOFF PASS dir_bank-eco: 29 passed``; gate simulation
24 of 24, equivalence and the RTL comparison pass, frozen placement passes with the 4 exceptions,
setup +30.5 ps, hold +5.6 ps, 3.6004 G requests/s, 72.153 mW.

2 The switch's ECO stage, finish and sign-off
=============================================

``make dir_switch-finish`` on R32's routed switch (flow of commit ``292ce25``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Stage
     - Result
   * - ECO stage (extracted)
     - before: setup -103.1 ps, hold -0.2 ps (R30: -136.8 ps); repair: 190 cells new or
       resized, 134 swapped in place; 217 nets routed again: 12,804, 1,938, 1,313, 98, 26, 19,
       19, 0 violations (about 10 minutes an iteration beside the other runs); after: setup
       -65.4 ps, hold +0.9 ps (R30: -82.6 ps)
   * - finish
     - 62,656 cells, 40.8%, SLVT 2.4%, GDS written
   * - sign-off
     - ``signoff run signoff/dir_switch.toml -j 4 --record``: see below

Sign-off (``signoff run signoff/dir_switch.toml -j 4 --record``, 104 minutes beside the top's
build and a CI run; excerpt in ``r33_dir_switch_signoff.txt``): ``SIGNOFF FAIL dir_switch: 20
passed; failed: clocks, sdc, constrained, exceptions; open: slack, electrical``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Result
   * - slack
     - setup -65.4 ps at SS (``u_bank_response3.in_entry[306]`` to ``ag2_gnt_data[14]``), 557 of
       32,412 endpoints, 10.86 ns in all (R30: -82.6 ps, 568, 12.35 ns); hold +0.9 ps
   * - electrical
     - slew: 7 pins over 320 ps at each corner and mode, up to 405.9 ps at SS (``_47685_/B2``,
       ``_50039_/B2``; R30: 20 pins, 395.2 ps)
   * - sdc, exceptions, clocks, constrained
     - ``openroad had not finished after 60 minutes``: the audit session at SS (its table had
       reached 7.2 MB) ran while the load average stood at about 17 on 15 cores. Run again alone
       with ``--only sdc,exceptions,clocks,constrained --out build/signoff/r33-switch-audit``:
       see below
   * - lvs, drc, routing, ir, power, equiv, rtl, gatesim, bench, coverage, mutants
     - pass; 61.72 mW; 3.6004 G requests/s

The worst path (``timing/func/SS/setup.rpt``): the launching register's clock passes
``delaybuf_10``, ``clkbuf_leaf_11``, ``delaybuf_0``, the clock gate ``u_bank_response3.u_in_gate``
and three buffer levels of ``u_bank_response3.in_clk``, and arrives at 431.2 ps; the capturing
register's, on the ungated ``core_clk_regs`` tree, arrives at 313.6 ps. The 117.6 ps between them
is more than the miss; the data path itself takes 1,009.7 ps. Where the tree balances the gated
branches against the ungated registers is the next cause to read; no change was made for it in
this run.

Sign-off's SDC, exceptions, clocks and constrained checks were run again alone
(``signoff run signoff/dir_switch.toml --only sdc,exceptions,clocks,constrained -j 4 --out
build/signoff/r33-switch-audit``, beside the top's ECO stage at a load average of about 9): the
audit session at SS again had not finished after 60 minutes (its table at 5.8 MB), and the four
checks failed on the time-out. R30's full run of the same checks on its switch took 49 minutes
in all. The cause was not traced in this run; the four checks are unmet on the R33 switch.

3 The top on the new partitions
===============================

``make dir_top-finish`` (flow of commit ``292ce25``, eight threads) wrote the switch's views (one
session a corner) and built the top from its floorplan on the R32 bank and the R33 switch.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result (``reports/*.txt``, ``logs/*.log``)
   * - place
     - 14,547 cells, 71.9%, setup +11.0 ps, hold -21.7 ps (estimates)
   * - tree
     - 18,675 cells, setup -24.8 ps, hold -68.9 ps (estimates)
   * - global route
     - 18,769 cells; setup -16.1 ps, hold -5.5 ps after repair, on ``axi_clken_q``, whose
       window ``centre_enable`` centred from -76.3 ps; the route stage's report on the
       legalized database gives setup +12.3 ps, hold -82.9 ps
   * - detailed route
     - 7,521, 993, 763, 8, 2, 2, 0 violations (about 80 minutes beside the switch's sign-off
       and a CI run)
   * - ECO stage (extracted)
     - before: setup +15.0 ps, hold -83.0 ps (``axi_clken_q``); 16 slew buffers, 8 hold
       buffers, 44 cells new or resized; ``centre_enable`` 11 swaps (-83.0 to -8.9 ps);
       ``mend_hold`` tried three buffers on ``axi_clken_q`` (hold +15.0 to +21.2 ps, setup
       -28.2 to -34.3 ps) and kept none; 1,393 nets routed again: 3,888, 266, 122, 0
       violations; after: setup -9.4 ps, hold -9.4 ps
   * - finish
     - running when this record was written; the top's sign-off and flat timing were not run

The AXI enable register's window between setup at SS and hold at FF, which R23 met by 6.6 and
1.0 ps, is now negative: the chain of its leaf centres it at -9.4 ps on both sides.
