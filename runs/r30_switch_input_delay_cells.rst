=====================================================================
R30 Switch input delay cells at their flops, the bank's bounded route
=====================================================================

Both partitions were built again with the hold budgets (commit ``77a9dee``) from the build
folder of R29: the bank from its global-route database (the flow of commit ``fe533d7``, with
``route_end_iter`` 43, and the ECO stage of commit ``50a9682``, see section 3), the switch from its placement stage (commit ``a38007a``). The bank ran at four
threads and the switch at ten, side by side. Sign-off ran on both finals. The top, the ECO
revision and flat timing were not run.

1 Cause of the switch's hold cost (R29)
=======================================

A probe on R29's tree database, global-routed again in a session of its own, read the hold of
``u_bank_response1.in_data_q[42]`` at FF at +9.4 ps on the placement estimate and -19.3 ps on the
global router's wires; the worst hold there was -26.0 ps (TNS -13.0 ns). R29's global-route stage
instead started its hold repair at -81.2 ps on 4,164 endpoints, after its slew repair with the
30% margin (933 violations, 1,061 buffers, 329 cells resized). Tracing the port nets showed why:
the place stage had made each port buffer the delay cell (HB4xp67), which therefore stood at the
port and drove the 20 to 60 um wire to its flop (for ``bk1_rsp_data[42]`` from x = 161.7 um at
the edge to x = 200.8, y = 82.9 um). At FF that cell gave 79 ps with the wire and about 40 ps
without it; the slew repair split those wires with buffers, and the hold repair then added
chains of up to six 11 ps buffers per input (``bk1_rsp_data[3]``: three buffers, the delay cell,
three buffers). The tree stage had also used the generic hold repair, which put about 1,000
buffers ahead of the delay cells.

Fix (commit ``a38007a``): the port buffer stays a buffer and drives the wire; the delay cell
stands beside the flops it feeds (``flow/lib/place.tcl``), and the tree stage repairs hold with
the level's own script where it has one, as the global-route stage does (``flow/lib/cts.tcl``).
The bank's place and tree stages, run again with the new scripts, wrote byte-identical
databases.

2 The switch
============

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - R29 (delay cell at the port)
     - R30 (delay cell at the flops)
   * - place: cells
     - 50,046
     - 52,384 (2,340 delay cells added beside flops)
   * - cts: cells, setup, hold
     - 56,650; -11.6 ps; +10.0 ps
     - 57,647; -60.9 ps; +5.3 ps
   * - grt: slew repair
     - 933 violations, 1,061 buffers, 329 resized
     - 624 violations, 1,064 buffers, 38 resized
   * - grt: hold before its repair
     - -81.2 ps, 4,164 endpoints, TNS -22.6 ns
     - -70.5 ps, 2,834 endpoints, TNS -8.0 ns
   * - grt: end of stage
     - 62,435 cells, 40.7%, setup -57.7 ps, hold +8.6 ps
     - 61,971 cells, 40.7%, setup -38.9 ps, hold +6.1 ps, 0 overflow
   * - detailed route
     - 56,622, 20,847, 17,014 ... 823, 3,263 after 18 iterations, stopped at 2 h 45 min
     - 40,139, 12,350, 10,232, 382, 314, 203 ... 0 violations
   * - ECO stage (extracted)
     - not reached
     - setup -136.8 to -82.6 ps, hold -2.4 to +0.2 ps; 216 cells changed (156 swapped in place);
       0 router violations
   * - sign-off
     - not run
     - ``SIGNOFF OPEN dir_switch``: 25 passed; open: slack, electrical

The R29 record gives the switch's global-route stage as setup +10.6 ps and hold -58.8 ps; the
stage's own log, read at the start of this run before it was replaced, ends with ``wns -57.7 ps``
and ``hold wns 8.6 ps``, so that record read the two the other way round.

Sign-off on the R30 final (``signoff run signoff/dir_switch.toml -j 6``, 49 minutes): setup
-82.6 ps at SS (``u_bank_response3.count_q[0]`` to ``wb_data[155]``), 568 of 32,316 endpoints,
TNS -12.35 ns (R27: -83.5 ps, 970 endpoints, -19.53 ns); hold +4.5 ps; 20 pins over the 320 ps
slew limit at SS, up to 395.2 ps (``_39639_/C2``; R27: 8 pins, up to 625.2 ps); LVS, DRC, IR,
routing, power, equivalence, bench, gate simulation and mutants pass.

3 The bank
==========

The stages up to global route repeat R29 (19,826 cells, setup +20.1 ps, hold -12.8 ps). The
detailed route ended after its 43rd iteration (2 h 42 min beside the switch) at one violation, a
short on M3 between ``net2515`` (a 59-load enable) and a VDD via stack's landing pad on the rail
at (98.727, 6.193) um. The ECO stage (extracted: setup +32.3 ps, hold +6.0 ps before; 2 slew
buffers) rerouted 211 nets and kept that short through its 43 iterations, and sign-off's LVS
found it (``fail shorts: 1 shorts: VDD to net2515``). The ECO stage now also routes again the
nets that the route stage's report names and puts a routing obstruction on the layer 0.1 um round
a short with a supply for its own route (commit ``50a9682``);
with it, the route went 1,124, ... 3, 0 violations: 0 router violations, setup +32.6 ps, hold
+6.0 ps.

Sign-off on that final (``signoff run signoff/dir_bank.toml -j 6``): ``SIGNOFF FAIL dir_bank``,
27 passed; failed: electrical. Slack passes (setup +32.6 ps at SS, hold +6.0 ps), LVS, DRC, IR and
the rest pass. Electrical fails on the scan-enable pins of ``u_queue.request_entries``: 36 pins
over the 320 ps slew limit at SS, up to 363.8 ps (46 at FF, up to 386.9 ps), in both modes. The
bank's global-route stage repairs slew with scan_en held (it has no ``grt_slew_margin``, which
the switch uses for this), so its scan-enable tree is repaired only at placement; the fix, not
made in this run, is the switch's: repair with scan_en free and a margin at global route.

4 Not run
=========

- The ECO revision on the new bank final (patch, route, timing, count, equivalence, sign-off):
  its patch stage ran once on the final that still had the short (13 cells added, 3 removed, 408
  nets routed again) and was stopped when that final was replaced.
- The top's build with per-partition clock balancing, its sign-off, flat timing, ``make
  handoff``.
