==================================================
R18 Switch slew on routed wires, ECO placement
==================================================

1 Switch, slew on the router's wires against extraction
=======================================================

R17's switch ECO repaired 509 nets for slew (1,025 pins over the 320 ps limit on the extracted
wires, scan_en free) with 421 buffers, most of its 586 cells. The R17 databases were read again
outside make, with the flow's views and SDC: the routed database with ``eco_before.spef``, and
the global-route stage's database routed globally once more in the same session and timed on
the router's wires (``estimate_parasitics -global_routing``), scan_en free in both.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Pins over 320 ps after the route
     - pins
     - extracted / router, median
     - 10th to 90th percentile
     - over 320 ps on the router's wires
   * - scan enable (SE)
     - 403
     - 1.15
     - 1.00 to 1.43
     - 300
   * - other inputs
     - 622
     - 1.42
     - 1.12 to 1.75
     - 54

On the router's wires the global-route stage's repair had left scan-enable pins at up to
488 ps: that stage repairs slew in the functional mode, where scan_en is a constant, and its
repair found 102 slew violations in R17. The functional pins passed there and broke the limit
once routed. One scan-enable net was taken apart (``net20189``, a BUFx24 driving 115 SE pins
over about 23 by 10 um): 104 um of wire on M2 to M4 and 279 vias, 7.9 kOhm extracted in all,
of which the vias, at the 17 Ohm that the platform's resistance table gives a via, make about
4.8 kOhm. Its SE pins saw 240 ps on the placement estimate and 539 ps extracted.

Fix (commit d7e2e4f): the global-route stage may run a second slew and capacitance repair with a
margin and scan_en free (``grt_slew_margin``, flow/lib/grt.tcl); the switch sets 30%, so that
pins end at 224 ps or less on the router's wires, which the ratio that nine in ten of the
scan-enable misses stayed under (1.43) takes to the 320 ps limit. The bank names no margin: its
global-route stage, run again on the new script, wrote a database of the same SHA-256
(``41bb2a70...``).

2 Switch clock pin
==================

R17's route ended with 2 violations, M3 spacing between the core_clk pin and the status pins
``sts_conflicts[25]`` and ``[31]``, one M3 track either side of it on the south edge. The clock
routes on M4 to M6, so its wire climbs from the M3 pin at the die's edge. Fix (commit a259333):
the switch's floorplan places core_clk first, on M5, 0.5 um east of the pass-through band's
clearance (x = 174.816 um), and the rest of its group from 1 um further east
(flow/dir_switch/floorplan.tcl). The switch's stages ran again from the floorplan.

3 Switch, stages on the flow of d7e2e4f
=======================================

The switch's stages ran again from the floorplan on the flow of commit 0dee339 (ten threads;
the floorplan, placement and tree stages of a259333, the global-route stage of d7e2e4f).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Switch
     - R17 (flow of f3d692d)
     - R18
   * - tree stage: cells, setup / hold
     - 54,397, -6.6 ps / +9.8 ps
     - 55,131, -30.1 ps (one endpoint) / +9.6 ps
   * - global route: slew repair in the functional mode
     - 102 nets, 175 buffers
     - 144 nets, 253 buffers
   * - global route: repair with 30% margin, scan_en free
     - (none)
     - 924 nets, 1,068 buffers, 332 cells resized
   * - global route: setup repair
     - +10.0 ps, TNS 0
     - from -269.9 ps to -43.4 ps, TNS -213.2 ps (11 endpoints)
   * - global route: hold, cells, utilization, SLVT
     - +10.0 ps, 56,761, 38.4%, 1.7%
     - +10.0 ps, 58,878, 39.7%, 2.6%
   * - global route: overflow
     - 0
     - 0
   * - detailed route: violations after each iteration
     - 41,322, 10,249, 8,540, 540, 71, 18, 10, then 2
     - 44,326, 11,798, 10,224, 690, 62, 7, 7, 0
   * - detailed route: time, peak memory, wire, vias
     - 1 h 09 min 44 s, 32.6 GB, 1,068,886 um, 914,979
     - 1 h 00 min 27 s, 32.9 GB, 1,078,336 um, 947,270
   * - extracted before the ECO: setup / hold (scan_en free)
     - -101.3 ps / +1.5 ps
     - -105.5 ps / -0.8 ps
   * - extracted before the ECO: pins over the slew limit
     - 1,025 (403 SE)
     - 23 (none SE)

At the global-route stage the setup repair started from -269.9 ps after the two slew repairs
(R17's starting figure was not kept) and left 11 endpoints short by up to 43.4 ps. The route ended with 0
violations, so the core_clk pin's two are gone. Extracted, setup missed by about as much as in
R17; the worst paths run through crossbar nets that the detailed router took far round their
span: ``net24850`` (a BUFx16f to four inputs over 114 by 10 um) has 298 um of wire and 249 vias,
and its far inputs see 600 ps of slew. The ECO's slew repair leaves such a net alone, as its own
estimate of the net, from the pins' places, passes.

ECO, first run (flow of 0dee339): 62 nets repaired for slew (38 buffers), setup from -105.5 ps
on 861 endpoints, 112 cells resized (103 of them threshold-voltage swaps) and 10 buffers, 2 hold
buffers; 160 cells new or resized, 505 nets routed again. The detailed route stopped once on
DRT-1231 at ``u_bank_response1.entries[1054]`` SE, in spite of the free sites beside the new
cells, then ran with 144 more nets to 0 violations (11,154, 1,412, 958, 60, ..., 5, 0). Extracted
after it: setup -212.3 ps, hold +0.4 ps, 44 pins over the slew limit (up to 634 ps). The nets
of swapped cells came out longer from the router: ``net13555``, whose load ``_46761_`` went
from AND5x1 R to SL, had 164 um and 97 vias before and 244 um and 248 vias after, over 116 um;
its far inputs saw 634 ps. The run's GDS was stopped.

Fix (commit ebe87f2, comment e29e048): a level may keep cells that take a master of the same size
and pin shapes in place, with their wires (``eco_swap_in_place``, flow/lib/eco.tcl); the switch
sets it. The bank does not.

ECO, second run (flow of e29e048; same repair, as its inputs up to the repair are the same):
160 cells new or resized, 100 of them kept in place with their wires, 173 nets routed again
(505 in the first run). The detailed route stopped on DRT-1231 at the same SE pin, then ran with
144 more nets to 0 violations (11,094, 1,705, ..., 3, 1, 1, 0). Extracted after it:

.. code-block:: text

   setup WNS -66.9 ps, TNS -9.46 ns; hold WNS +0.7 ps (scan_en free)
   29 pins over the 320 ps slew limit, up to 598.7 ps (net24850's two far inputs)
   58,927 cells, 39.8%, SLVT 2.8% (finish stage)

The worst path runs from ``u_bank_response2.entries[316]`` (behind a response entry's clock gate)
through 14 cells across the row to ``ag1_gnt_data[193]``, among them a BUFx12f driving 80
inputs (82.7 ps) and an AO222 behind it (176.2 ps). The final database, netlist and GDS of this
run are what sign-off judged (section 6).

.. image:: dir_switch_final.png
   :width: 100%

The layout picture of the final database (``final.png`` from the finish stage; M6 over the
crossbar in the row's middle).

4 ECO placement and pins without access
=======================================

A fresh detailed-route session on the bank's final ECO database (one iteration, four threads,
outside make) stopped on DRT-1231 at ``u_queue.done_entries[3][31]`` SE, the pin where the bank's
ECO had stopped first. The loss of access therefore comes with the placement after the ECO's
legalization, not with the session, and the ECO's retries, which only take wires off the nets
round the pin, cannot mend it. The R17 switch ECO stopped at scan pins of unchanged flops
among its new cells in the same way.

Fix (commit 0dee339): a level may keep free sites either side of each new or resized cell when the
ECO legalizes it (``eco_padding``, flow/lib/eco.tcl); the switch sets one site. The bank names
none; its ECO stage, run again on the new script, wrote a database of the same SHA-256
(``13c7a1e8...``), so its final database and SIGNOFF PASS stand.

Noticed: the bank's ECO route, after its two retries, ends with the router reporting 275
violations (112 shorts among them, all below y = 52 um), the same count from its third
iteration on. Sign-off's routing check on the final database counts 0 violations and 0
shorts, and its LVS check traces 0 shorts over 20,461 nets. One reported short was looked up
in the database (``net1932`` and ``net2466`` on M2 at x 11.91 um, y 19.75 um): at that place
``net1932`` has only an M4 wire and ``net2466`` its M2 wire, so the two do not touch. Why the
router's count differs from the database it writes was not found.

5 Top, a second pass-through repeater
=====================================

Commit 16c2a70 gives each pass-through wire a second repeater (BUFx6f) in the south channel,
between the switch and the south banks, so that the north channel's BUFx16f drives about
100 um instead of 200. Trial on the R17 trial's placed top (outside make, its switch views from
the R17 global-route stage):

.. code-block:: text

   tree stage     543 repeaters at y 201.452 um, 543 at y 86.296 um
                  15,909 cells, 72.5%, setup -2.2 ps, hold -6.3 ps (R17 trial: 15,366, -2.2, -6.3)
   global route   0 overflow, 15,974 cells, 72.5%, SLVT 4.0%
                  setup +10.1 ps, TNS 0, hold -4.1 ps after the repair (R17 trial: +11.4, -2.2)

6 Switch sign-off, first full run
=================================

``signoff run signoff/dir_switch.toml -j 4 --record`` on the final database of section 3 (about
50 minutes). The command's verdict was SIGNOFF FAIL, with 22 checks passed:

.. code-block:: text

   routing      FAIL  0 router violations; fails only because the pending row for routing
                      still stood when the run started (it is removed since)
   clocks       FAIL  port_skew 85.2 ps (SS), 64.7 ps (TT) against 55.55 ps;
                      274 (SS) and 58 (TT) of 5,506 port registers over
   electrical   FAIL  slew: 15 pins over at SS and TT, 29 at FF
   slack        OPEN  -66.864 ps (pending row)
   passed       LVS, DRC (0 markers judged), IR drop 0.59%, power 60.24 mW, gate-level
                bench 22 of 22, mutants, bench 14 of 14, coverage, equivalence, sdc, and the rest

The earliest port register at SS is ``u_ingress1.hdr_in_bank_q[1]`` at 283.3 ps, against a mean
of 368.5 ps. Why its branch is early was not examined. The scan shift simulation of
``scripts/scan_shift_sim`` passes on the final netlist (16,130 flops, 16 chains). The
figures are in ``runs/signoff.csv``; the misses stand in ``signoff/pending``.

7 Top on the routed partitions' views
=====================================

``make dir_top-finish`` at eight threads, with the bank's final views and the switch's final
views of section 3. The tree stage placed 543 and 543 pass-through repeaters and 3,105 hold
buffers (894 in the section 5 trial): the switch's final fast view asks 140.7 ps of hold at
``bk1_rsp_data[251]``, where its R17 global-route view asked 16.7 ps (setup -115.7 ps against
+2.7 ps). The tree stage ended at 18,411 cells, +0.8 ps, hold +1.1 ps; the global-route stage
with 0 overflow, +10.1 ps, TNS 0, hold -1.6 ps, 18,508 cells, 72.7%, SLVT 3.2%.

The detailed route stalled: 8,928, 1,442, 1,362, 1,358, 1,349 violations in its first
iterations, and about the same after. The machine was shut down while it ran, before it wrote
its violation report, so the types and places of the violations were not read; the run is
repeated in R19. The hold repair at the tree stage follows from the switch's final fast view,
whose clock-to-output and hold figures at the bank-facing ports were not compared with flat
timing yet.
