===========================================================================================
R34 The top's sign-off on the new partitions, the enable register's window, threshold swaps
===========================================================================================

The build folder kept R33's databases: the bank's final (R32), the ECO revision's bank (R33), the
switch's final (R33) and the top's final on them (R33). This run signed off the top for the
first time on the current partitions, ran the switch's sign-off with a longer time-out, read the
top's and the switch's worst paths, and added a threshold-swap step to the ECO stage, with which
the switch's ECO stage ran again. The figures below come from the logs and reports of
``build/`` and from sessions of openroad on its databases (scripts in a scratch folder outside
the repository).

1 The top's sign-off on R33's top
=================================

``signoff run signoff/dir_top.toml -j 8 --record`` (at commit ``f7879a6``, 112 minutes beside the
switch's sign-off; excerpt in ``r34_dir_top_signoff.txt``): ``SIGNOFF FAIL dir_top: 25 passed;
failed: clocks; open: slack, levels, goals``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - slack
     - setup -8.0 ps at SS in func (``axi_clken`` to ``axi_clken_q``, 1 of 9,464 endpoints), met
       at TT (+33.7 ps) and FF (+56.1 ps); hold -9.4 ps at SS, -7.1 ps at TT and -1.4 ps at FF in
       both modes, on ``u_switch/wb_data[150]`` to ``u_writeback.queue[0][150]`` (4, 3 and 2
       endpoints)
   * - clocks
     - port skew: ``axi_clken_q`` 62.1 ps before the mean arrival at SS (545.1 against
       607.1 ps) and 58.1 ps at TT, against 55.6 ps; clock slew 62.9 ps at TT against 60 ps on
       18 pins of ``u_writeback.queue[0]``
   * - levels
     - the switch's GDS had no finished run of its own when the top was judged
   * - goals
     - die area 96,719 um2 (340.680 x 283.900 um) against 71,500 um2
   * - equiv, rtl, gatesim, bench, coverage, mutants, sdc, exceptions, constrained, routing, lvs,
       drc, ir, power, placement, structure, design, corners, grid, macros
     - pass; 305.9 mW

The hold misses are partition-to-top paths: ``u_switch/wb_data[150]`` leaves the switch 437.8 ps
after its clock pin (the switch's Liberty view), the pin is clocked at 170.9 ps at SS, and the
capturing register, behind a chain of 16 delay buffers, at 652.7 ps. The miss was there before
the ECO stage: on the routed database with the stage's first extraction the path reads -9.5 ps at
SS and -1.6 ps at FF. Replayed in a session of its own on that database, the stage's hold repair
(``repair_timing -hold -hold_margin 5 -setup_margin 100``) inserted 5 hold buffers and took the
path to +5.1 ps; the stage's own first pass, after its slew repair, left one endpoint
(``axi_clken_q``) short of hold, yet its final database has this path without a hold cell at
-9.4 ps. Where the stage lost that repair is not traced.

The slew pins hang on ``clkdelay_394``, a BUFx4 delay buffer that ``delay_leaf`` in
``flow/dir_top/cts.tcl`` put between the leaf driver and its 26 registers (17.9 fF), so that the
delay chain could go ahead of it. A leaf of several registers now gets a leaf buffer (BUFx8) there
(commit ``0ff858b``); the change has not yet run in a build.

2 The AXI enable register's window
==================================

R33's record gave the enable register's miss as setup at SS against hold at FF, both -9.4 ps.
That was wrong: the -9.4 ps of hold was the write-back path of section 1. A session on R33's
final top with both corners and the final parasitics reads ``axi_clken_q`` at -9.4 ps of setup
and -3.3 ps of hold at SS, and +55.6 ps of setup and +12.4 ps of hold at FF. The window that
fails is that of the slow corner alone, -12.7 ps:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (R33's top, func, SS)
     - ps
   * - period less the input delay
     - 211.0
   * - setup and hold uncertainty
     - -38.0
   * - setup (24.2) and hold (4.2) time
     - -28.4
   * - data path, slow (24.1) less fast (23.5)
     - -0.6
   * - reference register ``u_writeback.queue[1][212]``, late 649.0 less early 568.4
     - -80.6
   * - ``axi_clken_q``, late 583.1 less early 507.0
     - -76.1
   * - setup and hold slack together
     - -12.7

R25 read the same table on R23's top at +15 ps, with clock paths of some 480 ps. R33's top
clocks its own registers about 607 ps after the port at SS (the mean of sign-off's port-skew
items), because its tree now brings them to the latest partition register (commit ``5e0a4b6``),
and the early and late arrivals of the two clock paths grow with them. The clock paths share the
port, ``clkbuf_0_core_clk``, ``clkbuf_1_1_0_core_clk`` and ``clkbuf_3_7_0_core_clk`` (140.7 ps
early, 162.9 ps late), which OpenSTA does not credit between an input's reference register and
the capturing register. Swapping the register's master among ``SDFHx1`` and ``SDFHx2`` of the
three thresholds moved the sum of the two slacks by at most 1.6 ps (``SDFHx2_ASAP7_75t_SL``:
-6.5 and -4.5 ps). No change to the register, its chain or its data path opens this window; it
needs shorter clock paths to the top's registers, which the partitions' insertion delays set.

``centre_enable`` (``flow/dir_top/hold.tcl``), which swaps thresholds along the register's chain,
weighs setup and hold alone and left the register 62.1 ps before the mean, which sign-off's
clocks check fails. Commit ``0ff858b`` put a port-skew bound (50 ps, against sign-off's 55.6)
ahead of the slacks, measured with the SDC's own mean arrival (``::clock_arrival::measure``). In a
session on R33's final top it made three swaps and left the register 41.9 ps (SS) and 48.3 ps
(FF) before the mean, setup +9.3 ps and hold -24.8 ps at SS. In the top's tree and global-route
stages of this run, though, the swaps read the register within the bound while a fresh
measurement after them put it 57 and 61 ps from the mean at one corner, and the same happened in a
session on the global-route database, with ``sta::worst_slack_cmd`` called before each reading:
one swap there moved the register's clock by about 80 ps, from 653.9 to 572.2 ps at SS. The
cause is not known, so the bound was taken out again (commit ``990ce77``).

The tree stage with ``0ff858b`` also stopped once with an assertion in
``sta::Properties::getProperty``: ``mend_hold`` read its second failing path after a trial buffer
had come and gone on the first. It now names its endpoints before the trials (``990ce77``).

3 The switch's sign-off and its constraint audit
================================================

``signoff/dir_switch.toml`` now sets ``patience = 8`` (commit ``f07c968``). ``signoff run
signoff/dir_switch.toml -j 6 --record`` on R33's final switch (at commit ``f7879a6``):
``SIGNOFF FAIL dir_switch: 20 passed; failed: clocks, sdc, constrained, exceptions; open: slack,
electrical``, with the same slack and slew figures as R33. The audit session of the functional
mode at SS finished after about 100 minutes (12:58 to 14:40, at a load average of 10 to 18);
its table holds every port of both censuses. The shift mode's audit session was stopped by hand
at 14:38, with 4,284 of its 5,630 ports counted a second time, because the machine's free memory
had fallen to 2 GB while the switch's ECO route (section 4) held 33 GB; the four checks failed on
that stop (``openroad exited with -15``), not on a finding. R33's runs, with the default
time-out of 60 minutes, had stopped at 1,655 of the second census's ports.

4 Threshold swaps in the switch's ECO stage
===========================================

On R33's final switch the worst setup path (``u_bank_response3.in_entry[306]`` to
``ag2_gnt_data[14]``, -65.4 ps) runs 1,009.7 ps of data path through regular-threshold cells that
the ECO's ``repair_timing`` left: ``_38815_`` (AO222x2, 123.3 ps), ``_38181_`` (OR5x1, 74.9 ps),
``_38224_`` (OA211x2, 60.8 ps). The launching register behind ``u_bank_response3``'s clock gate
arrives at 431.2 ps and the capturing one at 313.6 ps (early), but the clock arrivals of all
16,178 register clock pins lie between 340 and 460 ps (late, in 20 ps bins: 450, 2,425, 6,388, 4,914,
1,895, 106), so the path sits at the tree's two ends rather than on a broken branch.

``repair_timing -setup -sequence vt_swap`` on that database stopped with signal 11 in
``grt::GlobalRouter::addDirtyNet`` (the global router was not started in that session). A
session that swapped every combinational cell on the worst path of each of the 557 failing
endpoints one threshold faster (regular to low, low to super-low), 1,968 of the 2,177 cells
there, read setup +2.3 ps, TNS 0 and hold +0.9 ps, unchanged.

``flow/lib/vt_swap.tcl`` (commit ``f07c968``) makes this a step of the ECO stage for a level that
names ``eco_vt_swap_margin``: after the ECO's route and extraction, each round swaps the cells on
the worst path of every endpoint below the margin, only to a master of the same size and pin
shapes, so that no wire changes and the parasitics stand, and a round that takes hold below zero
is undone. The switch names 10 ps and three rounds. A session on the bank's final database with
a margin of 60 ps (read only) swapped 200 cells in one round, setup +36.2 to +61.2 ps, hold +5.7
to +5.8 ps.

The switch's ECO stage ran again from R32's route with the step (``make
build/dir_switch/5_2_eco.odb``, ten threads; paused 20 minutes while the top's sign-off ran its
DRC, for memory):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Result (``logs/eco.log``, ``reports/eco.txt``, ``reports/finish.txt``)
   * - repair, as in R33
     - before: setup -103.1 ps, hold -0.2 ps; 190 cells new or resized, 134 swapped in place;
       217 nets routed again: 12,804, 1,938, 1,313, 98, 26, 19, 19, 0 violations
   * - extraction after the route
     - setup -65.4 ps, hold +0.9 ps; ``eco_after.spef`` equals R33's but for its date line, so
       the detailed route of the same 217 nets from the same database at ten threads repeated
       exactly
   * - threshold swaps
     - one round: 2,750 cells, setup +10.7 ps, hold +0.9 ps; the margin was reached, so no
       second round
   * - slew after the stage
     - 7 pins over 320 ps in the stage's own report (``_48962_/C2`` 337.0 ps, ``_46010_/C1``
       336.7 ps, and five more), as in R33; the swaps change no wire
   * - finish
     - 62,656 cells, 40.8%, SLVT 4.0% (R33: 2.4%), setup +10.7 ps, TNS 0, hold +0.9 ps

Sign-off's timing checks on this final database (``signoff run signoff/dir_switch.toml -j 3
--only slack,electrical --out build/signoff/r34-switch-timing``, 17 minutes): slack passes in
both modes at SS, TT and FF: setup +9.0 ps at SS (the run's figure; the worst setup item is
``u_bank_response3.count_q[1]`` to ``ag0_gnt_hdr[40]``, +10.8 ps), hold +0.9 ps at FF
(``u_ingress2.data_in_q[133]`` to ``u_ingress2.data_entries[133]``). The run failed only the
pending row ``dir_switch:slack``, under which nothing failed any more; the row was removed.
Electrical stays open on the same 7 slew pins, up to 405.9 ps at SS (``_47685_/B2``,
``_50039_/B2``).

The whole sign-off run on this database (``signoff run signoff/dir_switch.toml -j 8 --record``)
was started at 16:32 and had not ended when this record was written.

5 The top on R34's switch, to global route
==========================================

``make build/dir_top/5_1_grt.odb`` (flow of commit ``990ce77``, eight threads) wrote the switch's
views from R34's final database, one session a corner, and built the top from its floorplan to
the global route; the bank's ECO stage ran again first and passed its routed database through
unchanged. The tree stage brought the top's registers and the partitions' to 654.8 and 654.7 ps
(estimates; the switch's at 658.6 ps) with 1,178 delay buffers. The registers of
``u_writeback.queue[0]`` now hang on BUFx8 leaf buffers (``clkdelay_238`` drives 14 of them); the
largest clock-pin slew at SS on placement estimates is 72.3 ps (``u_writeback.queue[0][254]``),
TT not measured. ``centre_enable`` and ``mend_hold`` left ``axi_clken_q`` at -6.9 ps at the tree
stage and at -10.2 ps at the global route, where setup and hold both stand on it. The
global-route stage: 18,639 cells, 72.5%, SLVT 2.2%, setup -7.0 ps, hold -10.2 ps
(``reports/repair.txt``). The detailed route, the ECO and finish stages, the top's sign-off and
flat timing were not run in this session.

