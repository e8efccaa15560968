===============================================
R15 Route in two stages, ECO repairs, top strip
===============================================

1 Route in two stages
=====================

The route stage of R14 repaired timing on the global router's wires and then routed globally
again in the same session; on the switch that second route was still removing overflow after
40 minutes. The stage is now two (flow/lib/grt.tcl, flow/lib/route.tcl): the global-route stage
routes, repairs, legalizes and saves ``5_1_grt.odb``; the route stage reads it in a session of
its own, routes globally from the start and then in detail. A detailed route that is stopped
starts again from the repaired database. Routing layers and the top's region adjustments are in
flow/lib/layers.tcl, the top's partition obstructions in flow/dir_top/blocks.tcl. The switch's
stages are pinned to the ten threads that built its tree (``THREADS_dir_switch`` in
flow/flow.mk).

The fresh session did not make the switch's second global route faster: the repaired netlist
itself takes more rounds (section 4).

2 Bank on the two-stage flow
============================

The bank was rebuilt from its tree with the new stages (four threads). Its tree stage ran again
as well, on unchanged inputs, and gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - tree (cts)
     - 19,507 cells, setup +65.6 ps, hold +9.8 ps (estimated wires)
   * - global route and repair (grt)
     - 0 overflow in 10 s; 85 hold buffers; setup +19.3 ps, hold +10.0 ps on the router's wires
   * - global and detailed route (route)
     - 0 overflow; detailed route 28 min 23 s, 0 violations; setup +19.4 ps, hold +8.4 ps
       (router's wires)
   * - ECO, first version
     - stopped on DRT-1231 (``u_queue.done_entries[3][31]/SE``, beside the new scan-enable
       buffer) and began routing every signal net again; stopped by hand
   * - ECO, neighbours' nets routed again
     - 2 cells new, 199 nets routed again (the changed nets and those of every cell within
       1 um), no stop, 12 min 30 s; setup +35.4 to +36.1 ps, hold -0.4 to +4.2 ps (extracted)
   * - sign-off of that database
     - SIGNOFF FAIL, 26 passed: electrical, 6 pins over the slew limit at the fast corner in
       both modes, worst ``u_lookup.w_fields[22]/SE`` 0.3234 ns against 0.32 ns

The scan enable had been buffered by the ECO's slew repair with no margin and then routed again
in full, longer than before. The ECO now repairs slew and capacitance with 10% to spare and
reports the violators after its route. The bank's figures with that ECO are in section 5.

3 ECO repairs
=============

Three changes to flow/lib/eco.tcl, each from a run:

- The nets of the cells within 1 um of a new or moved cell lose their wires with the changed
  nets. With their wires left in place the router found no access point on a neighbour's pin
  (DRT-1231) and the stage fell back to routing every net (30 minutes on the bank). If the
  router still stops, the nets within 2, then 4, then 8 um of the pin it names are routed
  again; after that every net. The router's output is read through a tee, since the caught
  error holds only its ID.
- Setup paths are taken back from hold cells that they share (flow/lib/hold_split.tcl, when
  setup misses). On the switch's repaired global-route database, timed with placement
  estimates, all 165 endpoints that missed setup had one or two HB4xp67 cells on their path
  (126 ps each at the slow corner, against a worst miss of 39.7 ps), which hold repair had put
  ahead of a shared driver's loads although its setup margins were 200 and 60 ps::

      u_bank_response0.in_wb_q$_DFF_P_/QN   69.2   449.1
      hold24663/Y (HB4xp67_ASAP7_75t_R)   126.4   575.5
      ...
      ag3_gnt_hdr[57]$_DFF_P_/D                   1407.7   -39.7 slack

  Moving the two loads on those paths back to their hold cells' inputs took WNS from -39.7
  to -0.06 ps and TNS from -1,739 to -0.06 ps, and left hold where it was (-21.7 ps with
  placement estimates; the stage had repaired it on the router's wires). That trial ran
  offline on ``5_1_grt.odb``; the ECO does the same on extracted wires.
- The check for cells that the repair removed counted every resized cell as removed, so any
  ECO that resized a cell would have stopped.

4 Switch
========

The switch went from its tree of R12 through the new global-route stage (ten threads, 52 min).
The first global route ended with 0 overflow after 13 rounds (14 min 9 s, 50.7% of the
derated tracks), and the repair gave the same figures as in R14: 234 buffers for slew, setup
from -258.7 to +10.2 ps (82 buffers, 183 cells resized), and hold repair from -52.3 ps over
3,861 endpoints to +10.0 ps. The stage's report after the repair, on the router's wires, read::

    cells            61107 (taps and fill aside)
    SLVT               956    1.6 %
    utilization       39.4 %
    wns             -105.4 ps
    tns           -67013.8 ps
    hold wns          10.0 ps

The log counts 932 and 80 hold buffers, but the database holds 4,692 more cells named by hold
repair than after the tree (5,156 HB4xp67 and 3,678 BUFx2 in all, against 3,573 and 577).
Timed with placement estimates, the repaired database misses setup by 39.7 ps (TNS -1.74 ns),
and every one of those 165 endpoints has a hold cell on its path (section 3).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Second global route, on ``5_1_grt.odb``
     - Result
   * - 25% of each layer held back, as the first
     - still removing overflow at round 19 after 27 min; stopped
   * - 20% held back (flow/dir_switch/route_layers.tcl)
     - 50 rounds in 70 min without converging; the router then took the non-default rule off
       ``clknet_0_core_clk`` (GRT-0273) and began 50 more rounds; stopped
   * - 20%, three rounds, congestion allowed (diagnostic)
     - 472 overflow (M3 189, M5 122, M2 67, M4 56, M6 38)

The diagnostic's congestion report puts the overflow at the switch's north and south edges
between x = 100 and 175 um, under the banks' pins: 138 in the cells at x 150 to 175 um, y 90 to
100 um, and 153 at x 100 to 125 um, y 0 to 10 um. Of the nets named there, 4,433 entries are
hold cells' nets, 951 ``bk*_rsp_data`` and 162 ``bk*_req_data``. Of the 8,843 hold cells in the
database, 6,067 stand behind an input port and 5,183 within 10 um of the north or south edge
(after the tree: 4,151, 2,995 and 2,264).

Every input is budgeted from the mean clock arrival with a minimum delay of 0 (the
specification's limit), so each input register needs its hold from the derates on both clock
paths (about 25 to 30 ps at the fast corner), the 8 ps uncertainty and its hold time: 2,444 of
the switch's 2,669 inputs feed only scan-flop data pins, and each took one or two cells. The
buffers of those inputs are now delay cells (section 7).

5 Bank, sign-off
================

With the ECO of section 3 and the slew margin, the bank (flow of commit 2733605) signed off::

    SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +36.1 ps
     - +254.0 ps
     - +300.8 ps
   * - func hold
     - +23.4 ps
     - +13.9 ps
     - +5.4 ps
   * - shift setup
     - +6.711 ns
     - +6.793 ns
     - +6.840 ns
   * - shift hold
     - +23.4 ps
     - +13.9 ps
     - +5.4 ps

DRC: 258 rules, no marker judged (the deck ran on 36 of the die's 112 windows; 12,685
markers in 14 rules that stock blocks break too are not judged); LVS: 0 shorts, 0 opens of 20,462 nets; IR drop 1.43% VDD and 1.29%
VSS (the partition's share is 2%); power 72.0 mW on the workload at TT (register files counted
twice, as in R13); gate-level 22 of 22; 19,654 cells, 58.2%, SLVT 4.8%. The route stage ran a
second time after flow/lib/route.tcl gained the optional level file, which the bank has none
of; it wrote a database of the same content, so the ECO stage was not redone. The ECO run that
wrote the signed-off database had been stopped by hand after writing it, during its closing
extraction, so its own report (reports/eco.txt) is empty; sign-off's figures above are the
record of that database. The project's scan shift simulation passes on the final
netlist (4 chains, 3,447 flops). The first sign-off of this rebuild (section 2) is the failed
run.

6 Top, north strip
==================

The top's trials ran on the bank's views of R13 and the switch's tree-stage views of R11, one
thread, from the committed floorplan (one HB4xp67 ahead of each first-stage flop). The clock
arrivals below are the midpoint of early and late at each register's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree trial
     - stage 1 / stage 2, slow (ps)
     - stage 1 / stage 2, fast (ps)
     - hold cells in the north strip
   * - first stage aimed 60 ps early (the tree's rule: every leaf up to the latest)
     - 373.4 / 419.3
     - 255.9 / 259.8
     - 209 (1,189 in all)
   * - first stage aimed 60 ps early, target from the second stage's leaves only
     - 350.7 / 345.1
     - 257.4 / 216.8
     - 1,716 (2,703 in all; setup -21.0 ps)

The first stage's clock comes down a long wire from the root of the tree, and the second
stage's lateness comes from delay buffers. At the fast corner the buffers shrink and the wire
does not, so an offset of 46 ps at the slow corner was 4 ps at the fast one, where hold is
judged, and in the second trial the first stage came 41 ps after the second. With a 60 ps aim
the worst pass-through input needed 37.7 ps of hold at the fast corner (23.5 ps between the
reference register's early clock and the flop's late one, most of it the 5% derates on about
260 ps of clock at each end, then 8 ps uncertainty and 6.2 ps hold time), and
one delay cell gave it 41.8 ps. Inputs on three late leaves (30 flops at 269 ps, 4 at 285 ps,
against 250 to 262 ps for the rest) took further buffers. The tree script keeps the first rule
and now aims the first stage 60 ps early (was 40).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top global route after the tree
     - overflow after 10 rounds
     - after 50 rounds
   * - first stage aimed 40 ps early (R14)
     - 9,057
     - not run
   * - first stage aimed 60 ps early
     - 1,723
     - 827 (GRT-0116, the flow's global-route stage stops)

The 827 are all horizontal, between x = 160 and 220 um and y = 250 and 282 um, where the
pass-through's first stage stands: 346 of them in cells with no horizontal capacity at all
(over the north banks, where M2 to M5 belong to the banks and M6 is closed), on pass-through
input and first-stage output nets and on the nets of hold buffers. The top is therefore not
ready for its route on the routed partitions' views; the strip needs fewer cells or more rows
(the north strip is 5 um, set with the outline at RTL freeze), or a first-stage clock that
comes early at the fast corner too, such as its own branch from the fabric_clk pin at the
north edge. None of these has been tried.

The AXI clock-gate enable register (``axi_clken_q``) stayed 6.1 ps short of hold at the fast
corner in the first trial, with two hold buffers and 12.9 ps of setup left at the slow corner.
Its input has a 900 ps budget of the 1,111 ps cycle (the specification's limit for ``axi_*``),
and the derates take about 28 ps of its hold and 48 ps of its setup; with cells whose delay
grows about 1.6 times from the fast to the slow corner, the window is a few ps wide. This is
listed as open.

7 Switch, delay cells as input port buffers
===========================================

The place stage now gives the buffer of every input port that feeds only scan-flop data pins
an HB4xp67 instead of a BUFx2 (flow/lib/place.tcl, for a level that names an
``input_hold_cell``; the switch does), and hold repair at every stage hands a setup path back
from a hold cell it shares (flow/lib/hold.tcl with hold_split.tcl). The first run of that tree
stage stopped in hold_split.tcl on a path that starts at an input port (``invalid command name
"NULL"``: a port has no cell); ports, and hold cells right behind a port, are now passed over.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Switch, ten threads
     - tree of R12
     - this tree
   * - input port buffers made delay cells
     - \-
     - 2,340
   * - placed, functional setup (placement estimates)
     - -3.9 ps
     - -3.9 ps (4 endpoints, none through a delay cell)
   * - hold repair at the tree
     - 5,341 endpoints; 3,573 delay cells, 578 buffers
     - 3,537 endpoints; 1,304 delay cells, 708 buffers; 3 loads handed back, 3 buffers more
   * - after the tree
     - 56,100 cells, 37.7%; -23.7 ps, -0.27 ns; hold +9.5 ps
     - 53,962 cells, 37.2%; +5.6 ps, 0 ps; hold +10.0 ps
   * - HB and hold cells behind input ports
     - 2,995
     - 3,224 (2,340 of them the port buffers)
   * - first global route
     - 0 overflow, 13 rounds, 14 min 9 s
     - 0 overflow, 13 min 38 s
   * - setup repair on the router's wires
     - 2,880 endpoints; +10.2 ps
     - 2,488 endpoints; +10.2 ps
   * - hold repair on the router's wires
     - 3,861 endpoints; 4,692 cells
     - 2,443 endpoints; 2,280 cells, 7 loads handed back (3 hold cells removed)
   * - after the global-route stage
     - 61,107 cells, 39.4%; -105.4 ps, -67.0 ns; hold +10.0 ps
     - 56,547 cells, 38.2%; -126.8 ps, -19.9 ns; hold +10.0 ps
   * - second global route (20% held back; for this tree, the route stage's global route run
       alone, with congestion allowed, outside make)
     - not converged after 50 rounds (70 min)
     - 0 overflow after 28 rounds (17 min 43 s)
   * - timing on the second route's wires
     - \-
     - -401.4 ps, -88.7 ns; hold -42.5 ps

The second global route now converges, so the switch can go to detailed routing, but on its
wires setup misses by 401.4 ps and hold by 42.5 ps: the first route's repair does not hold on
the second route. Starting detailed routing there breaks the rule of starting it only with
timing nearly met, so the route stage was not run at this landing. The figures after the
global-route stage are timed with the first route's wires for the nets that kept them and
estimates for the rest; the last row times every net on the second route.

On the second route 1,690 endpoints miss setup, 489 of them with a hold or delay cell on their
path. The worst runs through a long-wire buffer whose net the second route took round the
congestion::

    place10616/Y (BUFx2_ASAP7_75t_L)        68.2    950.3
    wire22188/Y (BUFx16f_ASAP7_75t_R)  76.0 fF   75.5   1025.8
    _48667_/Y (AO222x2_ASAP7_75t_R)           666.7   1692.5
    bk1_req_addr[15]$_DFF_P_/D                      1789.9   -401.4 slack

and the clock moved with it: the worst hold, -42.5 ps at the fast corner, is a scan link
(``u_bank_response1.entries[563]`` to ``[851]/SI``) with its capture clock 81 ps after its
launch clock. The second route therefore needs either the first route's wires on the nets that
the repair left alone, or a repair on its own wires before detailed routing; neither has run.

