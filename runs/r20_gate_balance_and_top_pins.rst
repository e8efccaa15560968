=====================================================================
R20 Clock-gate branches balanced, the top's pins against its obstructions
=====================================================================

1 Every level built again
=========================

The build folder was empty again, on a new machine, so every level was built from committed
files: ``make dir_switch-finish`` at ten threads beside ``make dir_bank-finish`` at four. This
machine runs the stages several times faster than the last: the bank's global-route stage took
48 s.

Bank: its global-route and ECO stages wrote the same databases as in R16 to R19 (SHA-256
``41bb2a70...`` and ``13c7a1e8...``; after the ECO setup +41.4 ps, hold +6.0 ps), and
``signoff run signoff/dir_bank.toml -j 4`` on them ends ``SIGNOFF PASS dir_bank: 28 passed``.
The shift simulation of its final netlist passes on its four chains (861, 862, 862 and 862
flops).

2 Clock-gate branches to the common arrival (switch)
====================================================

R19 traced the switch's port-register skew to the tree builder, which builds each clock gate's
branch as a tree of its own and balances it alone. The option that the builder lists for this,
``-balance_levels``, is obsolete in the installed version: a tree stage run with it wrote the
same database, byte for byte, with the warning

.. code-block:: text

   [WARNING CTS-0132] -balance_levels is obsolete.

The new script ``flow/lib/gate_balance.tcl``, sourced by the tree stage when a level names
``gate_balance_tolerance``, finds each gate's registers by walking up the tree from their
clock pins, and brings each branch's mean arrival (SS, estimated wires) to the mean of the
registers behind no gate: an early branch gets a clock buffer ahead of its gate's clock pin, a
late one has that pin moved one buffer up the tree, round by round. The first run of the
script moved late branches from the first round, before the step of a move was known, and
branches swung across the target (means from 376.0 to 419.4 ps in its fourth round, 346.8 to
406.8 ps in its seventh); the committed script adds buffers only in the first round, measures
their delay (34.0 ps), and moves a branch only while it lies more than half that step from the
target. On the switch's placement, at the tree stage (``4_cts.odb``), read outside make on
estimated wires, the port registers' arrival at SS (5,506 registers on a path from an input or
to an output, the clock gates aside; the same count that sign-off's clocks check takes):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Switch, tree stage
     - without (as R19)
     - gate_balance_tolerance 10
   * - branch means (56 gates)
     - 307.6 to 430.6 ps (target 392.5 ps)
     - 376.0 to 408.6 ps; 54 buffers added, 19 gate pins moved up
   * - port registers, largest distance from their mean
     - 69.8 ps (u_ingress1.hdr_in_bank_q[1]), 27 over 55.55 ps
     - 37.5 ps, none over
   * - setup, hold after the stage's repairs
     - -30.1 ps, +9.6 ps
     - +10.8 ps, +10.0 ps
   * - cells
     - 55,131
     - 54,941

The switch's setup file names ``gate_balance_tolerance 10``, and the switch was built again
from its tree stage (the figures above are those of ``make``'s own run, identical to the
trial's).

Global-route stage: 0 overflow, 1,214,394 um; slew repair 246 buffers on 137 nets; repair with
the 30% margin 1,117 buffers on 657 nets, 339 resized; setup repaired to +10.1 ps; hold repair
then found 4,859 endpoints over and inserted 2,279 buffers (1,132, 1,007, 130 and 10 in its
four passes; R19: 208), and the stage ended at setup -44.6 ps, TNS -1,139.0 ps, hold +7.8 ps,
60,005 cells, 40.2%, SLVT 1.9% (R19: -56.1 ps, TNS -4,018 ps, 59,274 cells). A global route of
the trial's tree-stage database, read outside make, shows where the hold came from: within a
gate's branch one leaf buffer's delay rises from about 22 ps to 88.65 ps on the router's wires
(``clkbuf_leaf_7_u_bank_response1.g_entry[0].u_gate.gated_clk``), and the scan paths between
registers on its sibling leaves miss hold by up to 47.2 ps at FF.

3 Switch detailed route and ECO
===============================

Detailed route along the global-route stage's guides: 0 violations after nine iterations
(45,763, 12,218, 10,490, 757, 106, 13, 1, 1, 0), 69 minutes at ten threads, 1,082,893 um and
958,093 vias (R19: 0 violations, 1 h 16 min, 1,078,373 um).

ECO stage, on the extracted route: before, setup -124.2 ps, hold +0.2 ps (R19: -154.1 ps,
-1.9 ps). It changed 228 cells (141 swapped in place with their wires) and routed 383 nets
again; its detailed route then stopped on a pin without access four times, where R19's stopped
once:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank_response1.entries\[188\]$_DFF_P_/SE does not have access point
   eco: detailed_route stopped (DRT-1231); 117 nets within 2.0 um routed again
   [ERROR DRT-1231] Pin u_ingress0.data_entries\[417\]$_DFF_P_/D does not have access point
   eco: detailed_route stopped (DRT-1231); 283 nets within 4.0 um routed again
   [ERROR DRT-1231] Pin u_ingress0.data_entries\[365\]$_DFF_P_/D does not have access point
   eco: detailed_route stopped (DRT-1231); 918 nets within 8.0 um routed again

Each of the first three tries stopped in its second or third iteration. The fourth ran to the
router's end and stood at 8,036 violations from its ninth iteration to its 64th (23,049,
10,332, 9,505, 8,211, 8,046, then 8,036 each time): 2,999 shorts, 2,870 end-of-line
keep-outs, 1,465 metal spacing, 514 end-of-line, 153 cut spacing, 34 rechecks and 1 corner
spacing, from M1 to M6. A count
that does not move for 55 iterations means the router no longer works on those places. The
likely cause, not yet checked: the retries take the wires off the nets round the failing pin
but give them no new guides, since only the first changed set went through the incremental
global route (``flow/lib/eco.tcl``). After the ECO: setup -75.2 ps, TNS -16,436.9 ps, hold
-2.1 ps; 8 pins over the 320 ps slew limit (up to 347.2 ps, ``_44440_/B1``). The finish stage
wrote the GDS and the database: 60,068 cells, 40.2%, SLVT 2.2%. Its picture is
``runs/dir_switch_final.png``. The shift simulation of its final netlist passes on all 16
chains (up to 1,009 flops).

4 Top on the routed partitions' views
=====================================

R19's top route stood at 1,353 violations, 1,348 of them M6 end-of-line keep-outs at the
switch's east-edge pins, where the switch's own M6 wires came back to the top's router as
obstructions of the switch. ``flow/dir_top/blocks.tcl`` now adds each M6 shape that is joined
to a signal pin on M6, directly or through other shapes, to that pin, and makes obstructions
only of the rest. It was first tried on a hand-made case (a pin on M5 of the bank's pin view
and four shapes, three joined to it: three added to the pin, one obstruction; an unparsed line
and an empty file stop it with an error). In the route stage:

.. code-block:: text

   dir_bank: 1319 M6 shapes, 0 added to signal pins, 1319 obstructions
   dir_switch: 16518 M6 shapes, 1399 added to signal pins, 15119 obstructions
   tracks added for off-grid partition pins: 337

``make dir_top-finish`` at eight threads on the final partitions' views (the switch's of
section 3): tree stage 2,742 hold buffers, setup -14.9 ps, TNS -34.1 ps, hold -12.4 ps; global
route 0 overflow, 530,418 um, setup +10.6 ps, hold -10.6 ps after 26 hold buffers (one endpoint left), 18,120
cells, 72.7%, SLVT 3.4%. Detailed route: 0 violations after seven iterations (7,540, 1,148,
977, 24, 3, 3, 0) in 23 min 31 s, peak 15.1 GB (R19: 1,353 after twenty).

A trial of the same stages at four threads in a folder of its own, on views written from the
partitions' route-stage databases (``ABSTRACT_DB=5_route.odb``), was stopped in its detailed
route once the run above had reached the same stage; its global-route stage gave +8.6 ps, hold
+4.6 ps, 15,896 cells.

The top's ECO stage, on the extracted route: before, setup +19.6 ps, hold -13.9 ps. It changed
13 cells and routed 82 nets again, this time without a stop on a pin (R19: three DRT-1231
stops and a fall-back route of every net), and its route ended with 0 violations (392, 34, 25,
0). But after it, extracted: setup -207.1 ps, hold -13.1 ps. The stage's log prints the
repairs' worst endpoints only, not the path after the route; the cause, likely one of the 82
nets taken far round on the new route, was not found in this session. The finish stage was
writing the GDS when the session ended its runs; the top's sign-off run, flat timing, its
scan shift simulation and the IR split were not run.

5 Not finished
==============

The switch's full sign-off run (``signoff run signoff/dir_switch.toml -j 4 --record``) had
reported these groups when it was stopped at the end of the session: lock, size, structure,
design, crossings, placement, equiv, lvs, grid, rtl, coverage, bench, power, parasitics,
corners and ir pass; electrical is open (8, 2 and 2 pins over the slew limit at SS, TT and FF
in each mode, up to 347.2 ps at ``_44440_/B1``) and slack is open (setup -75.184 ps at SS from
``u_bank_response3.count_q[2]`` to ``wb_data[153]``, 855 of 32,316 endpoints, 16.44 ns in all;
hold -2.056 ps at FF on one scan path, ``u_bank_response3.entries[587]`` to
``entries[851]``/SI, in both modes). Its clocks, drc and routing groups had not reported, so
``runs/signoff.csv`` was not updated by this run.
