==================================================
R19 Rebuild on a new machine, the top's route
==================================================

1 Every level built again from a clean build folder
===================================================

The build folder was lost with its machine, so both partitions were built again from the
floorplan on the flow of commit 6b91ab8 (``make dir_bank-finish`` at four threads beside
``make dir_switch-finish`` at ten, started together).

Bank: every stage repeats R16 to R18. The global-route and ECO stages wrote databases of the
same SHA-256 as before (``41bb2a70...`` and ``13c7a1e8...``), so the bank's final database
and its SIGNOFF PASS stand. The whole bank took 56 minutes, its detailed route 24.

Switch: the stages up to the tree repeat R18 in every figure (55,131 cells, setup -30.1 ps,
hold +9.6 ps), but the global-route stage does not:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Switch, global-route stage, ten threads
     - R18 (flow of d7e2e4f)
     - R19 (same scripts)
   * - global route
     - 0 overflow
     - 0 overflow after 12 extra rounds, 8 min 38 s, 1,214,600 um
   * - slew repair in the functional mode
     - 144 nets, 253 buffers
     - 147 nets, 260 buffers
   * - repair with 30% margin, scan_en free
     - 924 nets, 1,068 buffers, 332 resized
     - 629 nets, 1,055 buffers, 333 resized
   * - setup repair, then hold repair
     - -43.4 ps, TNS -213.2 ps (11 endpoints)
     - from -126.6 ps to +10.0 ps, then -56.1 ps and TNS -4,018 ps after 208 hold buffers
   * - cells, utilization, SLVT
     - 58,878, 39.7%, 2.6%
     - 59,274, 39.9%, 2.0%

The slew repair's first counts differ already, so the global router's result differs between
the two machines at the same thread count and the same input database; the cause was not
found. Timing figures of the switch from here on are R19's, not R18's.

2 Switch port-register skew at the tree stage
=============================================

Sign-off's clocks check failed on the R18 switch: 274 of 5,506 port registers more than
55.55 ps from their mean arrival at SS. The tree stage's database (``4_cts.odb``) was read
again outside make with the flow's views and SDC, on estimated wires: clock arrival at SS at
every register on a path from an input or to an output (5,506 flops, the clock gates aside),
grouped by the clock net that feeds its leaf buffer.

.. code-block:: text

   group (clock net)                 flops   min    mean    max  (ps)
   u_ingress1.hdr_in_clk                58  347.8  360.7  366.6
   u_ingress1.data_in_clk              256  374.7  381.9  387.6
   u_ingress2.hdr_in_clk                58  379.1  383.4  384.8
   u_ingress2.data_in_clk              256  382.3  387.5  393.2
   u_ingress0.data_in_clk              256  384.3  392.0  397.8
   u_ingress0.hdr_in_clk                58  395.8  405.6  412.9
   core_clk, ungated                 2,956  387.8  418.0  462.2
   u_bank_response3.in_clk             319  414.7  425.0  437.1
   u_ingress3.hdr_in_clk                58  415.8  425.8  430.5
   u_ingress3.data_in_clk              256  423.3  429.9  434.9
   u_bank_response0.in_clk             319  416.9  430.5  438.0
   u_bank_response1.in_clk             319  431.2  439.3  449.2
   u_bank_response2.in_clk             319  438.9  452.8  474.8
   all                               5,506  347.8  417.6  474.8

Within a gate's branch the flops lie within 10 to 36 ps; between the branches the means
spread over 92 ps. The tree builder balances each gated branch on its own and does not bring
the branches to one arrival: the clock gates themselves are clocked from 232 to 319 ps. So
at the tree stage 41 port registers already lie outside the window, the early ones all under
``u_ingress1.hdr_in_clk``, and the router's wires widen it. A fix has to set each gate's
branch to the common arrival (delay ahead of the early gates, an earlier tap for the late
ones); it is not made in this run.

3 Switch route, ECO and sign-off
================================

The detailed route ended with 0 violations after ten iterations (44,698, 12,354, 9,977, 836,
179, 79, 36, 34, 34, 0) in 1 h 16 min at ten threads, peak 32.9 GB, 1,078,373 um and
952,086 vias. The ECO stage found setup -154.1 ps and hold -1.9 ps on the extracted wires,
changed 221 cells (158 of them threshold-voltage swaps kept in place with their wires),
routed 344 nets again to 0 violations, and ended at setup -79.0 ps, hold +0.7 ps. Final:
59,322 cells, 39.9%, SLVT 2.2%, GDS written.

``signoff run signoff/dir_switch.toml -j 4 --record`` (56 minutes): SIGNOFF OPEN, 23 passed;
open, each under its pending row: slack (-78.975 ps setup, +2.2 ps hold), clocks and
electrical. Passed among the rest: LVS, DRC, routing, IR, power (60.32 mW).

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.081599 ns (at most 0.05555),
        u_ingress1.hdr_in_bank_q[1]$_DFF_P_/CLK at 0.2894, mean 0.371; 163 of 5506 port registers over
   fail port_skew/func/TT/core_clk: 0.061123 ns (at most 0.05555), ... 20 of 5506 port registers over
   fail slew/func/SS: 16 pins over; worst _48049_/C2 0.4605 ns (at most 0.32)
   fail slew/func/TT: 13 pins over;  fail slew/func/FF: 16 pins over

The earliest port register is again under ``u_ingress1.hdr_in_clk``, the branch that section 2
finds 57 ps early at the tree stage.

4 Top on the routed partitions' views
=====================================

``make dir_top-finish`` at eight threads on the bank's and this switch's final views, with the
route stage's violation reports every two iterations and its end after twenty (commit
6b91ab8). The tree stage inserted 2,484 hold buffers (18,962 cells, 72.8%, setup -9.0 ps,
hold -1.3 ps); the global-route stage ended with 0 overflow, setup -5.2 ps, hold -5.1 ps,
19,046 cells, SLVT 3.4%.

The detailed route again stood still: 9,314, 2,494, 2,260, 1,384, 1,363, 1,355, 1,354 and
from the eleventh iteration 1,353 violations, ended after twenty iterations (28 min, peak
14.8 GB). Its report gives the cause:

.. code-block:: text

   1,348  Lef58EolKeepOut  M6  all at x 307.2 um, srcs: inst:u_switch and a top net
      5   Metal Spacing

Every one lies on the switch's east edge, where the top's M6 wires end at the switch's M6
pins, one track after another (y 104.256, 104.288, 104.320, ...). The switch's own M6 shapes
come back to the top's router as obstructions of the switch (flow/dir_top/blocks.tcl), and at
each pin they include the switch's own wire that leaves the pin inwards; the router checks the
top wire's end of line against that shape as against a foreign one. On the global-route
views of the R17 trials the switch had no wires yet and the top routed clean. Whether the
merged layout breaks the rule there was not checked; the fix, to leave out of the obstruction
file the shapes that touch a pin (or to cut them back by the rule's keep-out), is not made
in this run.

The ECO stage then changed 6 cells and routed 73 nets again, its detailed route stopped on
pins without access (DRT-1231) three times, with 206, 256 and 2,473 nets round the pin
routed again, and its fall-back routed every signal net again: that route ended after twenty
iterations at 10,009 violations (7,713 EolKeepOut, 1,411 shorts, 457 spacing, 207 cut
spacing and others). Extracted: setup +19.1 ps, hold -4.3 ps. The finish stage wrote the
GDS and the database (19,051 cells, 72.8%, SLVT 3.4%). The top's sign-off run, flat timing
and the scan shift simulation of its netlist were not run in this session.

The layout pictures of the final databases are ``runs/dir_switch_final.png`` and
``runs/dir_top_final.png`` (``final.png`` of each finish stage, R19).
