=====================================================================
R23 A clean rebuild of every level, the top's IR, clock leaf and hold
=====================================================================

The build folder was empty at the start of this run (a new machine), so every level was built
again through make from commit ``3da0957``'s flow for the bank and the switch (``make -j2
dir_bank-finish dir_switch-finish``, the bank at four threads and the switch at ten) and from
commit ``6743ba6``'s for the top.

1 The bank and the switch rebuilt
=================================

The bank's stages give R21's figures again: ECO before setup +45.0 ps, hold +6.2 ps, one cell
resized, 93 nets routed again, two stops on DRT-1231 (344 and 485 nets within 2 and 4 um routed
again), after +41.4 ps, +6.0 ps. ``signoff run signoff/dir_bank.toml -j 4 --record`` on its
final database (20 minutes): ``SIGNOFF PASS dir_bank: 27 passed``; ``--record`` wrote
``runs/signoff.csv`` with no line changed.

The switch's global-route stage gives R22's figures again (-39.3 ps before the repair, -44.6 ps,
TNS -1,240.5 ps and hold +7.8 ps after it, 59,924 cells), its detailed route ends at 0
violations (85 minutes at ten threads, peak 33.2 GB, beside the bank's ECO, its sign-off run and a CI run), and its
ECO stopped on DRT-1231 as in R22 and routed every signal net again.

2 The top's IR: where the 20.2 mV of R22 came from
==================================================

Sign-off's ir check feeds a net over its block pins on their highest layer, here the top's M7
straps, and feeds each partition's current in at the middle of each of its M6 supply stripes
(``signoff help layout``). In R22's ``ir/VDD.current.csv`` the stripe of ``u_bank2`` at
y = 46.055 um took 7.9 mA at x = 99.486 um: 6.43 mA east over 1.43 um to the V6 array at
x = 100.92 um (5.91 mA through it), 1.49 mA west over about 9.4 um to the next VDD array. Both
paths end at the same ideal M7, so

- 6.43 mA x 1.43 um x r + 5.91 mA x R = 20.2 mV
- 1.49 mA x 9.37 um x r + 1.49 mA x R = 20.2 mV

give r = 1.30 ohm/um along the 0.288 um stripe and R = 1.40 ohm for the 3 by 2 array (8.2 ohm
a cut in the platform's figures, 1.37 ohm for six). About 12 mV of the drop lay along the
stripe and 8 mV in the array. The bank's stripes all share the middle x = 99.486 um, so the
drop follows from where the M7 pairs stand against that point and from the cuts under them.

The top's floorplan now puts a pair of M7 straps (VSS then VDD, 0.544 um wide, 0.096 um
apart) centred on each partition's stripe middle: the three middles (west banks, switch, east
banks) stand 70.278 um apart, and the M7 pitch becomes 70.278 / 7 = 10.040 um in place of
10.8 um (``flow/dir_top/floorplan.tcl``, which stops the floorplan if the middles share no
pitch near the nominal one). The V6 arrays between M6 and M7 take cuts at 0.08 um, 48 nm
apart against the kit deck's 45 nm (``V6.S.1-2-3``): 21 cuts (``via6_7_544_288_3_7_80_80``)
where there were 6, as a pdngen trial on the bank's floorplan showed. With R22's figures each
net's array then stands 0.32 um from the feed: 0.42 ohm of stripe and 0.40 ohm of array
against 12.6 ohm the other way, 0.77 ohm in all, about 6.1 mV (0.87%) for 7.9 mA. That is an
estimate from R22's currents, not a run.

3 The AXI read-data leaf
========================

On R22's tree the net ``net5712``, driven by ``wire5713`` (a BUFx16f that the tree builder's
net repair put at (237.5, 7.6) um), fed ``axi_rdata[23]`` beside it and ``axi_rdata[21]``,
``[22]``, ``[25]`` and ``[31]`` at x = 333 to 336 um, y = 56 to 60 um, 149.7 um from the
driver; every other leaf of the top's 94 reached at most 44.4 um. Leaf nets are routed as
signal nets, and this one ran 97 um on M2 and 53 um on M3 (R22's final database). The tree
stage now moves each register over 50 um from its leaf's driver to a BUFx8 amid them, fed
through BUFx16f repeaters at most 75 um apart along an L whose corner avoids the partitions
(``flow/dir_top/cts.tcl``); those nets drive buffers only, so they take the clock layers, and
the balancing rounds bring the leaf to the others' arrival. A trial of the same procedure on
the bank's tree with a 12 um reach split six leaves and chained the repeaters in order from the
driver.

4 The top's hold at the ECO
===========================

R22's ECO ended its hold repair at -0.0 ps on the flow's own extraction, which reads one SPEF
for both corners, and sign-off read -3.2 ps at FF on ``scan_in[21]`` into the switch's
``scan_in[5]`` pin. The top's hold repair now keeps 5 ps on the routed database as well
(``eco_hold_margin`` in ``flow/dir_top/setup.tcl``, read in ``flow/dir_top/hold.tcl``); the
global-route stage already kept 5 ps.

5 The switch's ECO and sign-off
===============================

The switch's ECO (flow unchanged since R22) read setup -170.3 ps and hold -0.9 ps on the route
stage's extracted wires, where R22's read -124.2 ps and +0.2 ps from the same global-route
database: the detailed route, at the same ten threads, did not repeat R22's exactly (R22's ran
beside nothing else, this one beside the bank's ECO and sign-off and a CI run). The repair
changed 217 cells (138 swapped in place with their wires), 372 nets were to be routed again,
and the route stopped on DRT-1231 and routed every signal net again: 48,185, 12,759, 2,930 ...
violations, 1,995 from the 30th iteration to the 64th (R22: 4,470), 93.7 minutes, peak
35.1 GB. After: setup -90.1 ps, hold -0.9 ps on the flow's extraction.

``signoff run signoff/dir_switch.toml -j 4 --record`` on that final database (about 70
minutes beside the top's build): ``SIGNOFF OPEN dir_switch (not signed off): 24 passed; open:
slack, electrical``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Result
   * - slack
     - setup -90.1 ps at SS (``u_agent_grant1.lock_q`` to ``ag1_gnt_data[253]``), 1,057 of
       32,316 endpoints, 21.34 ns in all; TT +109.4 ps, FF +160.8 ps; hold met at every
       corner and in both modes: +23.4 ps SS, +13.7 ps TT, +2.1 ps FF; shift setup +6.26 ns
   * - electrical
     - slew: 10 pins over 320 ps at SS, 7 at TT and FF, up to 591.1 ps (``_48284_/C2`` and
       ``_44440_/B1``; R22: 4 pins, 341.4 ps)
   * - ir, power
     - VDD 0.579%, VSS 0.613%; 60.66 mW at TT on the workload
   * - drc, lvs, routing, clocks
     - pass; the router's 1,995 violations do not appear in sign-off's routing, DRC or LVS
       checks

6 The top rebuilt through make
==============================

``make dir_top-finish`` (flow of commit ``2e22329``, eight threads) wrote both partitions' views
again and built the top from its floorplan. Its first floorplan stopped at the new check of
section 2: the switch's supply stripes, on its routed abstract, share a middle at
169.740 um, 24 nm west of the die's centre line, so the three middles are not exactly evenly
apart. The pitch now divides the span from the first middle to the last and a middle between
may stand 50 nm from its pair's centre (commit ``2e22329``). The floorplan then put the M7
pairs on 99.486, 169.740 (0.026 um off) and 240.042 um at a 10.040 um pitch (VDD straps
centred at 99.806, 170.086 and 240.366 um, VSS at 99.166, 169.446 and 239.726 um), with
2,217 VDD and 2,243 VSS V6 arrays, all ``via6_7_544_288_3_7_80_80`` (21 cuts).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - tree
     - four leaves split by the leaf reach: ``clknet_3_2_0_core_clk`` (one register 142.7 um
       from its driver, one repeater), two axi_clk leaves (52.9 and 56.9 um) and ``net5720``
       (four registers, 71.6 um, driven by ``wire5721``); balancing: core_clk leaves from
       187.2 to 513.1 ps in the first round, 808 delay buffers in all, top registers at
       536.8 ps and partition registers at 541.2 ps (before balancing 264.6 and 459.6 ps);
       19,202 cells, setup -24.4 ps, hold -0.2 ps (placement estimates)
   * - global route
     - 0 overflow (15.85% used), setup +10.6 ps, hold -2.2 ps after ``mend_hold`` put an RVT
       BUFx2 ahead of ``axi_clken_q`` (the repair report's hold line, -22.2 ps, is taken
       before the last hold round); 19,241 cells
   * - detailed route
     - 8,403, 1,192, 803, 14, 4, 2, 2, 0 violations, 25.6 minutes, peak 16.1 GB
   * - ECO
     - before: setup -20.6 ps, hold -1.5 ps; 9 slew buffers, 71 hold buffers (5 ps margin),
       82 cells new or resized, 1,717 nets routed again, 0 violations, no stop; after: setup
       -6.1 ps, hold +1.1 ps
   * - finish
     - 19,321 cells, 3.1% SLVT, GDS written

7 The top's sign-off
====================

``signoff run signoff/dir_top.toml -j 8 --record`` on the top of section 6 (50 minutes):
``SIGNOFF FAIL dir_top (not signed off): 23 passed; failed: structure, ir, clocks,
electrical; open: slack, levels``. The four failed groups failed only on their pending rows
(``nothing fails under the pending row ...: remove the row``), which are removed.
With the rows out, ``signoff run signoff/dir_top.toml --only structure,electrical,slack`` on
the same database passed structure and electrical and left slack open on its row (clocks and
ir were not run again).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Result
   * - slack
     - setup met in both modes at every corner: func +6.6 ps SS, +54.1 ps TT, +80.0 ps FF
       (``axi_clken`` to ``axi_clken_q``); hold func +9.1 ps SS, +6.7 ps TT, +1.0 ps FF;
       shift +6.6 ps SS, +4.2 ps TT and -0.74 ps FF on the same path (1 of 8,858 endpoints)
   * - ir
     - VDD 0.861% (6.03 mV) at ``u_bank3`` (240.042, 46.055) um, VSS 0.558% at
       ``pt_repeater_south_196965710201``; section 2's estimate from R22's currents was 0.87%
   * - clocks, electrical, structure
     - pass: no port-skew or clock-slew miss, every port buffered, the structure lists match
   * - drc, lvs, routing, macros, grid
     - pass (DRC on 198 of 986 windows)
   * - levels
     - the switch's report says OPEN (section 5); the bank's PASS
   * - power
     - 365.8 mW at TT on the workload, 348.8 mW of it the partitions' own runs

``make check-ir``: top 0.861% (within 1%), bank 1.430%, switch 0.613% (within 2%), rail
2.291% (within 3%): PASS.

8 The project's checks on R23's finals
======================================

``make -k check-four-state check-scan check-flat-timing check-slvt``: four-state simulation
passes; scan shift passes at every level; SLVT 3.6% of 157,911 cells (bank 4.8%, switch 2.2%,
top 3.1%); flat timing fails 4 of 8 items:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -90.14 ps, TNS -20,130 ps, at ``u_switch/ag1_gnt_data[253]`` (the switch's own miss)
     - +7.40 ps
   * - func, FF
     - +69.54 ps
     - -13.14 ps, TNS -1,571 ps, at ``u_switch/u_bank_response2.in_data_q[44]`` (from a bank)
   * - shift, SS
     - +1,106.72 ps
     - -51.14 ps, TNS -65.6 ps, at ``axi_clken_q``
   * - shift, FF
     - +1,109.16 ps
     - -26.06 ps, TNS -390.1 ps, at ``axi_clken_q``

9 Notes for the next build
==========================

- The switch's detailed route did not repeat R22's at the same thread count; whether the load
  beside it or the router itself decides that has not been looked at.
- The top's tree balancing took 808 delay buffers and put every register near 540 ps at SS;
  which leaf set the first round's 513.1 ps target (the leaf split with a repeater or another)
  has not been looked at.
- In the flat session ``axi_clken_q`` misses shift hold by 51.1 ps at SS, where the top's own
  run reads +6.6 ps; that gap has not been looked at.
