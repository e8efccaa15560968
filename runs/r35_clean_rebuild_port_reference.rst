=================================================================================
R35 The bank and the switch from a clean checkout, the ports' reference register
=================================================================================

The build folder was empty at the start. The bank (four threads) and the switch (ten threads)
were built from a clean checkout of commit ``729bf80`` with ``make dir_switch-finish`` and
``make dir_bank-finish``, after ``make build/dir_bank/dir_bank_pins.lef`` alone (the switch's
floorplan reads the bank's pin view, and two makes started together had both begun the bank's
floorplan; that start was stopped and the folder emptied). The top and the ECO revision were not
built in this run. The figures below come from the logs and reports of ``build/`` and from
sessions of openroad on its databases (scripts in a scratch folder outside the repository).

1 The bank
==========

Every stage repeated R32: 19,848 cells, 58.3%, SLVT 4.7%, setup +36.2 ps, hold +5.7 ps at the
finish stage. ``signoff run signoff/dir_bank.toml -j 4``: ``SIGNOFF PASS dir_bank: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults`` (setup +36.2 ps, hold +5.7 ps, power
72.15 mW).

2 The switch at commit 729bf80
==============================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - R31 and R32 (earlier sessions)
     - R35 (clean checkout)
   * - place: cells, setup, hold
     - 52,796; -147.5 ps; -7.3 ps (R31)
     - the same
   * - cts: cells, setup, hold; splits
     - 58,313; +10.1 ps; +9.6 ps; 5 loads moved, then 4 (R32)
     - the same
   * - grt: slew repair (30% margin, scan_en free)
     - 703 violations, 1,138 buffers in 695 nets
     - 657 violations, 1,091 buffers in 650 nets
   * - grt: hold before its repair
     - -33.2 ps, 3,176 endpoints
     - -15.4 ps, 2,350 endpoints
   * - grt: end of stage
     - 62,618 cells, setup +10.6 ps, hold -3.8 ps
     - 61,692 cells, setup +10.4 ps, hold +10.0 ps
   * - route: start (guides' parasitics)
     - setup +10.3 ps, hold -44.4 ps
     - setup -23.5 ps, hold -40.0 ps
   * - detailed route
     - 45,959, 12,848, 10,949 ... 0 (40th iteration)
     - 42,968, 11,332, 9,685, 608, 68, 14, 9, 9, 0 (9 iterations, 70 minutes)

The global-route stage is the first that differs. A session that ran the stage's global route and
both slew repairs again from this run's tree database at ten threads repeated this run's counts
(158 violations and 243 buffers, then 657 and 1,091 in 650 nets), so the stage repeats on this
machine; why R32's stage, from a tree database with the same figures, came out otherwise is not
traced (R32's databases were not kept).

ECO stage (flow of ``729bf80``): before, setup -101.0 ps and hold +4.0 ps; 166 cells new or
resized, 98 of them swapped in place; 262 nets routed again to 0 violations; after, setup
-72.1 ps; one round of threshold swaps, 4,641 cells, setup +10.7 ps, hold +4.1 ps. Finish:
61,737 cells, 40.5%, SLVT 4.4%.

Sign-off's slack and electrical checks on that final database (``--only slack,electrical -j 3``):
slack passed at every corner, but setup at SS was +1.0 ps (``output_setup/func/SS``,
``ag0_link_up`` to the port ``wb_link_up``), with +19.7 ps between registers; hold +3.4 ps at
FF. Electrical: 18 pins over the slew limit at SS, up to 684.8 ps.

3 The ports' reference register
===============================

The port budgets in ``constraints/dir_switch_func.sdc`` count from ``at_mean_arrival core_clk``,
which chooses, when the SDC is read, the register whose clock arrival lies nearest the mean, and
the ports' delays reference that register's clock pin. ``flow/lib/open.tcl`` reads the SDC on
the placement estimate, before the ECO stage reads its extracted parasitics. A session on the
final database with the stage's ``eco_after.spef``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reading
     - SDC read as the stages read it
     - SDC read again after the SPEF
   * - reference register
     - ``u_bank_response1.entries[961]``
     - ``u_bank_response0.entries[579]``
   * - ``wb_link_up``: required, slack at SS
     - 831.89 ps, +10.68 ps
     - 822.45 ps, +1.24 ps

Sign-off's +1.0 ps matches the second reading. ``write_sdc`` after the second reading shows one
reference register per port, so reading the SDC again replaces the ports' delays rather than
adding to them. The ECO stage therefore stopped its swaps at a margin that sign-off did not see.

Fix (commit ``2c091a6``): ``flow/lib/reread_sdc.tcl`` reads the SDC again (and the clocks'
propagation) after the extracted parasitics, in the ECO stage after each extraction and in the
finish stage before its report. In the same commit ``flow/lib/vt_swap.tcl`` no longer undoes a
whole round when hold falls below the floor: it gives back the round's swaps on the failing hold
paths, up to three passes, keeps the rest, and leaves the given-back cells as they are in later
rounds; the switch allows six rounds. No round of the stage lost hold, so the stage has not run
that part. Sessions on the switch's final database of section 4 (nothing written): with a margin of
60 ps two rounds swapped 1,294 and 49 cells, setup +10.2 to +30.7 ps, hold unchanged at +4.1 ps;
after them, the 37 swappable cells on the 20 worst hold paths (scan_en free) swapped one step
took hold to -10.1 ps, the give-back (``vt_swap_hold_cells``) named 29 of them, and with those
given back hold read +0.7 ps.

The bank's ECO stage with the fix read setup +36.2 ps and hold +5.7 ps, changed no cell and
passed its route through; its final database is byte for byte the one signed off in section 1.

4 The switch's ECO stage with the fix
=====================================

``make dir_switch-finish`` at ``2c091a6`` (ten threads) ran the ECO and finish stages again from
the same routed database: before, setup -101.0 ps, hold +4.0 ps; 170 cells new or resized, 102 of
them swapped in place; 262 nets routed again (11,638, 1,987, 1,522, 198, 22, 13, 13, 0
violations); after, setup -76.8 ps; one round of swaps, 4,615 cells, none given back, setup
+10.2 ps, hold +4.1 ps. Finish: 61,737 cells, 40.5%, SLVT 4.5%, setup +10.2 ps, hold +4.1 ps.

Sign-off's slack and electrical checks (``--only slack,electrical -j 3``, excerpt in
``r35_dir_switch_timing.txt``): slack passes in both modes at SS, TT and FF, setup +10.0 ps at SS
(``output_setup/func/SS``, ``bk0_req_wb_done_addr[9]`` to the port ``bk1_req_wb_done_addr[9]``;
between registers +12.7 ps, ``bk1_rsp_hdr_valid`` to ``u_bank_response1.u_in_gate.u_icg/ENA``),
hold +2.7 ps at FF (``bk2_rsp_data[216]`` to ``u_bank_response2.in_data_q[216]``). The stage's
figure and sign-off's now agree within 0.2 ps.

Electrical stays open and is worse than R34's: 49 pins over the 320 ps limit at SS and TT and 58
at FF, up to 684.8 ps at SS. The worst two, ``_45270_/B2`` and ``_48802_/B2`` (684.8 and 682.9 ps),
were the worst in the first ECO too; the first hangs on ``net25178``, a BUFx16f of the regular
threshold with 54.6 fF of wire to two loads. The stage's own report (scan_en free) lists 61 pins where the first
ECO listed 18: the same 18 and 43 more, every one a load of ``net10178`` (a BUFx10 of the
super-low threshold driving 80 AO222x2 inputs, 73 fF), at 323.7 to 346.0 ps. The ECO stage
(its repair or its threshold swaps) had given 52 of those loads and the driver (low to
super-low) other masters. A session on the stage's
database and SPEF put the net's worst load at 345.9 ps, at 336.5 ps with the 52 loads given the
masters they had in the routed database, and at 348.3 ps with the loads as swapped and the driver
alone given its earlier master: the net stood over the limit with the routed database's masters, and
the stage's changes to its loads added about 9 ps; the threshold swaps do not look at slew.

5 Other machines
================

A ``make signoff`` of commit ``729bf80`` from a clean checkout on two other machines stopped on
the switch's slack: setup -54.0 ps at SS in the functional mode, ``u_ingress0.data_count_q[0]``
to ``bk1_req_data[20]``, 14 of 32,412 endpoints, 109.2 ps in all. On this machine the same commit
gave +1.0 ps (section 2), on other paths, so a build of the switch does not repeat from one
machine to another; the cause is not traced, and no build of the fix from section 3 on such a
machine has been run.

6 Where each level stopped
==========================

- bank: final, SIGNOFF PASS (section 1).
- switch: final at ``2c091a6``. The whole sign-off run (``signoff run signoff/dir_switch.toml -j 4
  --record``, 70 minutes, excerpt in ``r35_dir_switch_signoff.txt``): ``SIGNOFF OPEN dir_switch
  (not signed off): 25 passed; open: electrical``; the constraint audit (sdc, constrained,
  exceptions, clocks) passed within it; its figures are in ``signoff.csv``.
- top, the ECO revision's bank and top, flat timing, hand-off: not built in this run.
