=====================================================================
R36 The ECO stage's slew guard and its repair on the extracted wires
=====================================================================

The ECO and finish stages of commit ``2e96a83`` ran on R35's routed database of the switch (a
clean checkout of ``729bf80`` built to its route on this machine; the stages up to the route have
not changed since), at ten threads, with ``make dir_switch-finish``. The bank's ECO stage ran on
its routed database with ``make dir_bank-finish``. The switch's whole sign-off run followed, and
the ECO stage of commit ``7415a29`` ran once more on the same routed database with the new closing
check added (``scripts/slew_guard_old_stage/run``). Figures come from the stages' logs and
reports, from sign-off's output, and from sessions of openroad on the databases (scripts in a
scratch folder outside the repository). The top was not built.

1 What the routed database had
==============================

With scan_en free, at the stage's two corners (SS and FF) and on its extracted wires, R35's routed
switch had 16 pins over the 320 ps limit, on 8 nets. Six of the nets are driven by the BUFx16f
wire repeaters of the global-route stage's repair, and the router took them round the row's
crowded middle: their extracted resistance was 2.8 to 4.2 times that of their pins' minimum
spanning tree at the repair's 32.3 ohm/um. ``repair_design`` at a margin of 0, run on those wires
as a trial, found the 8 nets (RSZ-0034) and inserted nothing, since its own wire model saw no
violation.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 16 12 24

   * - Net (worst load)
     - Routed: slew at SS
     - Extracted resistance
     - Tree at 32.3 ohm/um
     - Scale
     - R36 final: load's slew (SS)
   * - net25178 (``_45270_/B2``)
     - 691.5 ps
     - 10,896 ohm
     - 2,592 ohm (80.2 um)
     - 4.20
     - 36.3 ps
   * - net25193 (``_45315_/A2``)
     - 482.5 ps
     - 9,913 ohm
     - 3,248 ohm
     - 3.05
     - 72.5 ps
   * - net25194 (``_49995_/A1``)
     - 400.4 ps
     - 7,602 ohm
     - 2,314 ohm
     - 3.28
     - 61.9 ps
   * - net24914 (``_50069_/A1``)
     - 375.5 ps
     - 7,845 ohm
     - 2,333 ohm
     - 3.36
     - 39.4 ps
   * - net25196 (``_47642_/A1``)
     - 348.0 ps
     - 7,012 ohm
     - 2,493 ohm
     - 2.81
     - 55.7 ps
   * - net25150 (``_48769_/C2``)
     - 347.0 ps
     - 7,070 ohm
     - 2,097 ohm
     - 3.37
     - 51.2 ps
   * - net14287 (``_53230_/A2``)
     - 346.8 ps
     - 6,795 ohm
     - 4,159 ohm
     - 1.63
     - 93.6 ps
   * - net10615 (``_40039_/C2``)
     - 336.6 ps
     - 5,429 ohm
     - 4,116 ohm
     - 1.32
     - 186.5 ps

2 The ECO stage of 2e96a83 on the switch
========================================

The stage takes those 16 pins as its baseline and repairs their nets first, each with the wire's
resistance and capacitance per micron scaled as in the table (``repair_extracted_slew``,
``flow/lib/slew_guard.tcl``): 9 buffers on the 8 nets. Its ``reports/eco.txt`` against R35's run
of the flow of ``2c091a6`` on the same routed database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R35 (flow of 2c091a6)
     - R36 (flow of 2e96a83)
   * - before: setup, hold
     - -101.0 ps, +4.0 ps
     - the same
   * - pins over the slew limit on the routed wires
     - (not counted)
     - 16
   * - repair_design at a 10% margin
     - 55 violations, 38 buffers
     - 47 violations, 38 buffers
   * - cells new or resized; swapped in place
     - 170; 102
     - 205; 122
   * - nets routed again; router violations
     - 262; 0
     - 299; 0
   * - after the route: setup, hold
     - -76.8 ps, +4.1 ps
     - -80.6 ps, +3.9 ps
   * - pins over the limit anew or further, after the route
     - (not checked)
     - 0, so no slew round ran
   * - threshold swaps
     - 1 round, 4,615 cells: +10.2 ps, +4.1 ps
     - 1 round, 4,629 cells, none given back: +10.6 ps, +3.9 ps
   * - closing slew check
     - (none; its closing report listed 61 pins)
     - 0 pins over the limit
   * - finish: cells, utilization, SLVT
     - 61,737; 40.5%; 4.5%
     - 61,748; 40.5%; 4.5%

The slew rounds after the route, and the swaps' slew give-back, did not act in this run: the
route left no pin over the limit, and the round of swaps took none over it.

3 The bank
==========

The bank's routed database has no pin over the limit on its extracted wires; its ECO stage of
``2e96a83`` changed no cell and passed the routed database through (``5_2_eco.odb`` has the
routed database's md5, ``a93262a0...``), so its final database (``85da2412...``) and R35's SIGNOFF
PASS stand.

4 The switch's sign-off
=======================

A first ``signoff run signoff/dir_switch.toml -j 4 --record`` at commit ``2e96a83`` reported
electrical as FAIL only because nothing failed under the pending row ``dir_switch:electrical``
(13 of 14 items passed; slack 30 of 30); it was stopped there, the row was removed (commit
``8217bc8``), and the whole run was made again at that commit (57 minutes):
``SIGNOFF PASS dir_switch: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
goals, faults, record``, with runs/signoff.csv recorded. Excerpt: ``r36_dir_switch_signoff.txt``.

- slack: setup +11.5 ps at SS (output_setup, ``bk0_req_wb_done_addr[9]`` to
  ``bk1_req_wb_done_addr[9]``; between registers +12.1 ps), hold +2.4 ps at FF
  (``bk2_rsp_data[216]`` to ``u_bank_response2.in_data_q[216]``), in both modes at SS, TT and FF
- electrical: 0 pins over the slew limit in either mode at any corner; worst 305.0 ps at SS
  (``_32246_/C2``), 296.4 ps at TT, 302.5 ps at FF (R35's final: 49 pins at SS and TT, 58 at FF,
  up to 684.8 ps)
- LVS, DRC (62 of 308 windows), IR, routing, equivalence, gate simulation, mutants, power
  (61.7 mW) and the constraint audit (sdc, constrained, exceptions, clocks) pass

5 The stage of 7415a29 with the closing check
=============================================

``scripts/slew_guard_old_stage/run dir_switch build/dir_switch OUT`` checks out ``flow/lib`` of
commit ``7415a29`` in a git worktree, adds two lines to its ``eco.tcl`` (the baseline of
``slew_guard.tcl`` after the first extraction, and its closing check before the stage ends), and
runs that stage on a copy of R35's routed switch at ten threads. A first attempt ran beside the
new stage and was killed by the kernel for memory nine minutes into its detailed route (each of
the two routes took about 33 GB of the machine's 47); it was run again alone (48 minutes).

The stage repeated R35's figures (170 cells new or resized, 262 nets routed again, 0 router
violations, setup -76.8 ps after the route, one round of 4,615 swaps to +10.2 ps, hold +4.1 ps),
and the closing check stopped it: ``slew check: 61 pins over the limit (routed database 16), 55
over it anew or further``, ``Error: eco.tcl, 454 eco: 55 pins end over the slew limit that were
within it in the routed database, or further over it``. The script exited 0. Of the 55 pins, 45
were within the limit in the routed database (up to 393.3 ps at ``_47774_/A1`` at the end) and
10 were further over it (``_53230_/A2``: 346.8 to 356.4 ps). Excerpt:
``r36_old_stage_check.txt``.

6 Not done
==========

The top was not built on the new switch. The switch's build on other machines (R35) was not
repeated here.
