================================================================
R29 Rebuild with the partition hold budgets, stopped in routing
================================================================

The build folder was empty at the start of this run (a new machine), so the bank and the switch
were built again through make from the flow of commit ``8fe9a0b``, which adds the hold side of the
partition budgets to their constraints (commit ``77a9dee``: -20 ps minimum input and -30 ps
minimum output delay on every port between a bank and the switch, in both modes; specification,
section 10.3). The bank ran at four threads and the switch at ten, side by side. Neither reached a
final database in this run: the switch's detailed route was stopped in its 18th iteration, and
the bank's was still running when this record was written. No sign-off run was made, so every
sign-off figure of the README still comes from the runs it names.

1 The bank
==========

Figures from the stages' own reports (estimated parasitics; global-route parasitics at grt).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Stage
     - Cells
     - Utilization
     - Setup, SS
     - Hold, FF
     - Notes
   * - place
     - 18,046
     - 55.8%
     - +10.0 ps
     - -19.4 ps
     -
   * - cts
     - 19,612
     - 58.1%
     - +65.6 ps
     - +9.8 ps
     - 1,247 hold buffers (1,150 and 97)
   * - grt
     - 19,826
     - 58.3%
     - +20.1 ps
     - -12.8 ps
     - 0 overflow, 193,282 um; hold left to the ECO stage

The cell count and utilization are those of R16 to R23 (19,653 cells, 58.2%), so the input
budget cost the bank few cells. Its detailed route, however, came down to 2 violations by the
39th iteration and to 1 by the 44th, and the stubborn-tile iterations after that took 30 to 40
minutes each on that one violation (the 43rd and the 53rd); after 3 h 55 min it was still in its
53rd iteration. The route count by iteration was 10,590, 2,481, 1,963, 810, 671, ... 30, 11, 4,
2, 1. R19 built the whole bank in 56 minutes. The stage has no iteration bound for the bank
(``route_end_iter`` is set only for the top), so it runs to the router's 64 iterations.

2 The switch
============

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Stage
     - Cells
     - Utilization
     - Setup, SS
     - Hold, FF
     - Notes
   * - place
     - 50,046
     - 34.7%
     - -119.7 ps
     - -7.6 ps
     -
   * - cts
     - 56,650
     - 38.1%
     - -11.6 ps
     - +10.0 ps
     - 2,298 hold buffers (1,465, 822 and 11); register clock arrivals 189.0 to 416.1 ps
   * - grt
     - 62,435
     - 40.7%
     - +10.6 ps
     - -58.8 ps
     - 0 overflow, 1,215,846 um

At the global-route stage setup read -148.4 ps on 2,085 endpoints before the repair and +10.1 ps
after it (R23: -39.3 ps before, -44.6 ps after). Hold then read -81.2 ps on 4,164 endpoints, the
bank-response input registers behind their clock gates (``u_bank_responseN.in_data_q``,
``in_entry``), whose gated branches come later on the global router's wires than on the placement
estimate (flow/dir_switch/hold.tcl) and which now also take the 20 ps of the input budget. The
repair's three passes (delay cells where setup keeps 200 and 100 ps, buffers where it keeps 60)
added 5,785 cells between the tree stage and the end of the stage and left -58.8 ps at a few
endpoints for the ECO stage. The gate balancing left the 56 gated branches' means between 376.0
and 408.6 ps against a target of 392.5 ps.

The detailed route on that database did not converge as R23's had (0 violations in 85 minutes):
after 2 h 45 min at ten threads it stood in its 18th iteration, by count 56,622, 20,847, 17,014,
7,042, 5,969, 5,688, 5,126, 4,763, 4,566, 4,032, 2,983, 2,405, 1,880, 1,542, 1,254, 924, 823 and
3,263. It was stopped there, since it could not reach a final database and a sign-off run
within the session. The hold cells at the bank-facing edges, where R16 already found the densest
bins of the row, are the likely cause; the congestion map of this database was not drawn.

2.1 The same switch with the earlier constraints
-----------------------------------------------

To see what the budgets cost, the switch was built again from the same synthesis and floorplan
(copied by content) to its global-route stage, at ten threads, in a scratch folder with the flow
and constraints of commit ``1edbe28``, which give every port 0 as its minimum delay.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Zero minimum delays
     - Hold budgets
     - Difference
   * - tree stage: hold buffers, cells
     - 1,894; 54,951
     - 2,298; 56,650
     - +404; +1,699
   * - tree stage: setup, hold
     - +10.9 ps, +10.0 ps
     - -11.6 ps, +10.0 ps
     -
   * - global route: hold before its repair
     - -51.5 ps, 4,118 endpoints
     - -81.2 ps, 4,164 endpoints
     - -29.7 ps
   * - global route: end of stage
     - 59,591 cells, 40.0%; setup +10.1 ps, hold +10.0 ps
     - 62,435 cells, 40.7%; setup +10.6 ps, hold -58.8 ps
     - +2,844 cells; hold left unrepaired
   * - global route: wire, overflow
     - 1,215,151 um, 0
     - 1,215,846 um, 0
     -

With zero minimum delays the stage repeats R22's and R23's figures (59,924 cells, 0 overflow) and
closes hold with 2,367 hold buffers in four passes. With the budgets, the same registers start
30 ps worse, the repair leaves -58.8 ps, and the stage ends with 2,844 cells more, most of them
delay cells at the bank-facing edges, ahead of the route that did not converge. The bank-response
input registers of the switch hang on gated branches that arrive late on the global router's
wires (flow/dir_switch/hold.tcl), so each of their some 1,300 input bits needs about 80 ps of data
delay at FF under the budget. The budget is the specification's; what it costs the switch is set
by where those branches arrive, which is where the next build has to act (bring the input
registers' branches to the mean, or early), not by a smaller budget. The detailed route of the
zero-delay database was not run here.

3 ECO revision
==============

The ECO revision's RTL now forms the self-deadlock term once, after the hit select, and applies it
at W's registers (commit ``8a82b9b``; specification, section 12.2). ``make eco-bench`` passed all
12 runs on it, with 3.6004 G requests/s on the sustained workload, and ``make dir_bank_eco-synth``
gave 16,660 cells against the base's 16,726 (the same settings). The physical ECO starts from the
bank's final database, which this run did not reach. As a trial, its patch stage
(flow/eco/patch.tcl, two threads) ran on a copy of this run's global-route database in the
place of the final one, in a scratch folder, with an empty report of base violations::

    eco: 10 endpoints changed, 0 registers added, 0 removed
    eco: 945 nets in the old cones
    eco: 13 cells added, 3 removed

The changed registers are ``formed_opcode[1]``, ``formed_status[0..2]``, ``formed_valid``,
``u_lookup.w_waiter_enable`` and ``u_lookup.w_way_enable[0..3]``; the 13 new gates (AND2, NAND2,
OR2, AO21, AOI21, OA31) read the base's nets of equal function, and three old gates lost their
loads. R28's cone copy of the earlier RTL form added 250 cells. The trial database has no
detailed wires, so its route, timing, equivalence and cell count on a final database are still to
be run; the count may differ there, since the ECO stage resizes and adds cells before the final
database.

4 Not run
=========

- The bank's ECO and finish stages, its sign-off, the ECO revision's patch, route and sign-off.
- The switch's detailed route to the end, its ECO and sign-off; the top's build on the new views,
  with its per-partition clock balancing (commit ``5e0a4b6``), its sign-off, flat timing, and
  ``make handoff``.
- A route of either partition with the old zero minimum delays on this machine, which would show
  how much of the slow routes the budgets cause.
