==================================================================================
R31 Write-back stage of five beats, AXI valids in reset, the rebuild's first stages
==================================================================================

The build folder was empty at the start, so every level was built again from a clean checkout.
The RTL changed in two places (commits ``d2768a2`` and ``3f853b7``), and the bank's global-route
stage gained the switch's slew margin (commit ``4a13702``). The bank (four threads) and the
switch (ten threads) were built side by side from synthesis; the top was synthesized and given
its early sign-off run. No level reached a final database in this run: section 4 says where each
stopped. The figures below come from the logs and reports of ``build/`` at those commits.

1 RTL and bench
===============

- Write-back stage (commit ``d2768a2``): ``WB_STAGE_DEPTH`` 4 to 5, and the switch's record of
  lines awaiting their done from ``WB_STAGE_DEPTH / 2`` to ``(WB_STAGE_DEPTH + 1) / 2`` entries.
  The writeback run's new case ``writeback_rate`` (each agent releases twelve lines of its own
  bank, one every two cycles, wb_ready high) read ``96 beats in 119 cycles`` on the RTL before the
  change, and passes with it.
- AXI valids in reset (commit ``3f853b7``): bvalid and rvalid gated with the AXI synchronizer's
  asynchronously cleared stage (``clear_n``). With the new bench and reference model, the RTL
  before the change failed the reset_axi run at its first reset (cycle 303, ``axi_rvalid 1 at an
  AXI edge with axi_rst_n low`` and the model comparison; 26 checks with ``+keep_going``); with
  it, the run passes, including ``reset_with_responses_waiting`` at two and at five AXI cycles.
- All eleven bench runs pass on the new RTL (Verilator, run by hand at the commits above); the
  sustained workload reads 3.6004 G requests/s. ``make eco-bench``: 12 of 12 runs pass on the
  ECO revision's RTL, 3.6004 G requests/s.
- ``signoff run ... --only lock,design,bench,coverage,mutants -j 2`` at every level: PASS
  (mutants: bank 29 of 30, switch 30 of 30, top 29 of 30, control 20 of 20 at each; the bank's
  and the top's survivors are the two shown to change no port in R24). The top's early run
  on its synthesized netlist: ``SIGNOFF PARTIAL dir_top``, 4 passed (sdc 21 of 21).
- ``make check-four-state-selftest``: the synchronizer without a clear is still caught.

2 The bank
==========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - R30
     - R31 (``grt_slew_margin`` 30)
   * - place: cells, setup, hold
     - as R29
     - 18,046; +10.0 ps; -19.4 ps
   * - cts: cells, setup, hold
     - as R29
     - 19,612; +65.6 ps; +9.8 ps
   * - grt: slew repair with scan_en free
     - none
     - 13 violations, 21 buffers in 12 nets, 1 cell resized
   * - grt: end of stage (before legalization)
     - 19,826 cells
     - 19,847 cells, 58.4%, setup +20.1 ps, hold +6.0 ps
   * - route: start (guides' parasitics)
     - setup +20.1 ps, hold -12.8 ps
     - setup +20.1 ps, hold -12.8 ps

The detailed route (43 iterations at most) went 10,483, 2,466, 2,316, 1,125 ... 332, 305
(12th), ... 246 (16th), 185 (22nd), ... 150 (31st). Its iterations took 3 to 8 minutes beside the
switch's stages, against about 3.8 in R30.

3 The switch
============

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - R30
     - R31 (record of three lines)
   * - place: cells
     - 52,384
     - 52,796; setup -147.5 ps, hold -7.3 ps (estimates)
   * - cts: cells, setup, hold
     - 57,647; -60.9 ps; +5.3 ps
     - 58,300; -61.2 ps; +9.4 ps
   * - grt: slew repair (30% margin, scan_en free)
     - 624 violations, 1,064 buffers, 38 resized
     - 712 violations, 1,171 buffers in 703 nets
   * - grt: hold before its repair
     - -70.5 ps, 2,834 endpoints, TNS -8.0 ns
     - -66.9 ps, 3,019 endpoints, TNS -3.57 ns
   * - grt: end of stage (before legalization)
     - 61,971 cells, setup -38.9 ps, hold +6.1 ps
     - 62,212 cells, 40.7%, setup -24.9 ps, hold +10.0 ps
   * - route: start (guides' parasitics)
     - not recorded
     - setup -26.5 ps, hold -45.8 ps
   * - detailed route
     - 40,139, 12,350, 10,232 ... 0
     - 43,627 (36.5 min), 11,936 (42.6 min); stopped in the 3rd iteration

The switch's route was stopped at 20:32, after two iterations (1 h 40 min with its start), since
it could not reach a final database, an ECO stage and a 49-minute sign-off within this session.
Its global-route database stays the start of the next run.

Setup at the route's start, read by a probe on ``5_1_grt.odb`` with the stored guides'
parasitics (slow corner): 59 endpoints miss, 53 of them ``bk1_req_data[*]``, worst -26.5 ps at
``u_bank_request1.hoff_count_q[5]``. The two paths reported in full (to it and to
``bk1_req_data[19]``) start at ``u_ingress2.hdr_in_bank_q[1]``, whose output goes through the
hold cell ``hold26290``
(HB4xp67, 124.8 ps at SS) into ``place13864`` (BUFx2), which drives both the setup path
(``_48322_``) and an inverter to the hold-critical ``u_ingress2.g_hdr_entry[*].entry_q[56]``.
At FF the hold through ``hold26290`` is +42.2 ps at worst, with the cell's 42.6 ps in it. The cell
is not in the tree stage's database; the global-route stage's hold repair added it (HB cells are
allowed only in its passes with 200 and 100 ps of setup margin). ``flow/lib/hold_split.tcl``, which
that stage ran afterwards (9 loads moved ahead of 9 hold cells, 3 cells removed), moves a load
that stands right behind a hold cell on a path that misses setup, which ``place13864/A`` is; why it
stayed behind the cell was traced by a replay.

Replay: the global-route stage run again from this run's tree database in a scratch folder, at ten
threads, with the switch's hold repair and ``hold_split.tcl`` made to print (a copy outside the
tree; the committed scripts are unchanged). Its hold repair started from the same -66.946 ps. The
first pass (HB cells allowed, ``-setup_margin 200``) inserted ``hold26290`` on
``u_ingress2.hdr_in_bank_q[1]``'s net, and right after it the worst setup path through the cell
read -24.86 ps: the pass did not hold its setup margin there. The split then asked for the worst
path of each endpoint that missed setup: 1,474 endpoints missed at that point, and none of those
paths passed through ``hold26290`` or ``place13864``, so the split left them (9 loads moved, as in
the stage). At the end of the stage 59 endpoints miss and the worst go through the cell. Two causes
are therefore open for the next switch run: the hold pass that inserts a delay cell past its setup
margin, and a split that reads only each endpoint's worst path once. The replay was stopped after
the split (22:01).

4 Where each level stopped
==========================

- bank: detailed route running at this record's commit (section 2); its ECO stage, finish and
  sign-off not run.
- switch: stopped in detailed route (section 3).
- top: synthesized; its floorplan and later stages need the partitions' final views.
- ECO revision: its patch needs the new bank final. Its bench passes (section 1).
- flat timing, ``make handoff`` and release 1.0: not run.
