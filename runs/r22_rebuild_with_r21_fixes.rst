=====================================================================
R22 The top's grid beside the blocks, the routed masters, the switch's ECO
=====================================================================

Sections 1 to 4 read R20's final databases and R21's sign-off reports; section 5 onwards are
builds through make with the flow of this run's commits.

1 The top's VSS drop: rows inside the grid's halo
=================================================

Sign-off's ir check on R20's final top read VSS at 6.88% (48.2 mV) at ``pt_stage1[41]``. In its
voltage file, every instance over 10 mV stands on one of two rows: the rail at y = 277.56 um
(1,579 instances, up to 48.2 mV) and the rail at y = 196.56 um (1,711, up to 35.4 mV). Along
each, the drop rises from both ends of the row towards the middle, as on a rail fed only at its
ends; on every other row VSS stays under 4.5 mV.

The rail at 277.56 um lies 0.136 um north of the north banks (their edge at 277.424 um), the
one at 196.56 um 1.016 um north of the switch (195.544 um). The core grid keeps the blocks'
1 um halo, and pdngen puts no via stack from M2 up to M5 inside it: across the die the rail at
277.56 um had 13 stacks, the rails above it 63. The rows themselves were not cut, since the
first pass-through stage stands in them (``ODB-0386``: the row holds placed instances and
will not be cut), and the tap inserter cuts only rows that overlap a block.

The top now gives each block a grid halo of its own (``grid_halo`` in
``flow/dir_top/setup.tcl``, read by ``flow/lib/pdn.tcl``): 0.05 um on the banks' sides without
pins, 0.9 um at the switch, whose pins face the banks on both long edges, and 1 um elsewhere.
In a trial floorplan on R20's views both rails have 63 stacks (13 before). The bank's and the
switch's floorplans, which do not set it, come out byte-identical (``2_floorplan.odb``,
SHA-256 ``241bed2b...`` and ``53dfdd32...``).

2 The partitions' masters as routed
===================================

The route stage adds each partition's M6 shapes to its master (``flow/dir_top/blocks.tcl``),
so the final database's ``dir_bank`` and ``dir_switch`` differ from their abstracts on M6, and
sign-off's macros check failed on them (R21). The route stage now writes each master as routed
(``odb::write_macro_lef``) to ``build/dir_top/NAME.route.lef``, and ``signoff/dir_top.toml``
names those. ``signoff run --only macros`` on R20's final top with the masters written from it
passed all 12 items, and asked for the pending row to go.

3 Flat timing's port budgets
============================

The top's SDC counts port budgets from the register nearest the mean clock arrival, which it
measures only once the tree is marked built. The flat session did not mark it, so no register
was chosen and the budgets counted from the clock's source: in R21's flat run the AXI ports'
external delay began at 197.2 ps (the gate's output) while their registers took the clock at
about 460 ps. With the flag set before the SDC, the flat session at SS on R20's finals chose
``u_axi_slave.write_data[30]`` (461.8 ps), ``u_writeback.queue[0][12]`` (497.1 ps; the mean
now takes in every level's registers) and ``pt_stage1[315]`` (218.0 ps); setup is then
-206.2 ps on the top's own worst path (``axi_araddr[3]`` to ``axi_rdata[7]``, as sign-off
found at the top) in place of -447.9 ps, and hold -24.8 ps at ``axi_rdata[20]`` SI.

4 Two of the bank's router violations in its GDS
================================================

The bank's ECO route ends at 275 violations (112 shorts, 108 end-of-line keep-outs, 32
spacing, R21). Two shorts were looked up in the bank's ``final.gds``: at the first (M2,
``net2505`` against ``net2521``, x 27.931 um, y 2.844 um) the only metal is two shapes of
``net2505`` (its wire and the landing of its VIA23, as the DEF gives them); at the second (M2,
x 11.911 um, y 19.746 um) one M2 shape. The other 273 have not been looked at.

5 The switch's ECO with the level's layers
==========================================

``make dir_switch-finish`` ran the switch's ECO with the level's layers (flow of commit
``0eecb59``; ``flow/lib/eco.tcl`` unchanged since ``04250c1``). Before: setup -124.2 ps, hold
+0.2 ps on the route stage's extracted wires. The repair resized 164 cells (154 of them a
threshold-voltage swap), added 6 buffers for setup, 34 for slew and 23 for hold; 141 cells were
swapped in place with their wires, and 383 nets were to be routed again. The detailed route
stopped on ``u_bank_response1.entries[188]`` SE (DRT-1231, no access point), and every signal
net then lost its wires and was routed again along its guides, at ten threads in 95.8 minutes
(peak 34.5 GB): 50,718, 16,342, 15,090, 5,358, 4,571 violations over the first five
iterations, then 4,471 from the eighth and 4,470 from the thirtieth to the sixty-fourth, each
iteration in under a minute. The 4,470 left are 2,087 shorts, 1,588 end-of-line keep-outs,
432 spacing and 363 others, most of them in the switch's middle (x 90 to 190 um, y 30 to
60 um). After: setup -84.4 ps, TNS -16,587 ps, hold -0.1 ps (R20's ECO: 8,036 violations, and
sign-off -75.2 ps). The route stage, from the same guides but with the global-route stage's
database, had ended at 0 (R20), so the full new route after the stop does not reproduce it.

6 The switch's sign-off, in one run
===================================

``signoff run signoff/dir_switch.toml -j 4 --record`` on the final database of section 5 ran
every group in one run (57 minutes): SIGNOFF OPEN, 24 groups pass, slack and electrical open
(both on the pending list). Setup -84.4 ps at SS (837 of 32,316 endpoints, 16.59 ns in all),
hold -0.15 ps at FF on one path; 4 pins over the slew limit at each corner, up to 341.4 ps.
Clocks pass (port-register skew 43.2 ps at SS against 55.6 ps), IR 0.579% VDD and 0.607% VSS,
power 60.70 mW (TT, workload), routing (0 shorts, 0 opens), LVS, and DRC on 62 of the 308
windows. The router's 4,470 violations of section 5 do not appear in sign-off's routing, DRC
or LVS checks. The figures are in ``runs/signoff.csv``.

7 The top rebuilt through make
==============================

``make dir_top-finish`` (flow of commit ``6cfab84``, eight threads) wrote the banks' views
again (their final database had been rewritten by R21's finish) and the switch's from section
5, then built the top from its floorplan. With each block's own grid halo the floorplan's
``pdngen`` gave 41 ``PDN-0110`` warnings (no M5 to M6 via where an M6 strap only grazes the
switch's 0.9 um halo, at y = 196.52 um). Figures by stage:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - tree
     - 18,536 cells, setup -13.6 ps, hold +4.3 ps (placement estimates)
   * - global route
     - 0 overflow on M2 to M7 (15.7% used), setup -0.4 ps, hold +5.0 ps after the repair
       (the report's hold line, -25.1 ps, is taken before the last hold round), 18,590 cells
   * - detailed route
     - 7,568, 1,082, 926, 43, 6, 4, 4, 1 ... 0 violations in 18 iterations, 26.4 minutes,
       peak 15.0 GB
   * - ECO
     - before: setup +4.5 ps, hold -5.1 ps; 8 slew buffers, 3 resized, 26 hold buffers (no
       mend_hold needed); 412 nets routed again, 0 violations; after: setup +4.5 ps, hold
       -0.0 ps
   * - finish
     - every block at its DEF place in the merged GDS (``u_bank0`` N, ``u_bank1`` FN,
       ``u_bank2`` FS, ``u_bank3`` S, ``u_switch`` N); 3.2% SLVT

8 The top's sign-off
====================

``signoff run signoff/dir_top.toml -j 8 --record`` on the top of section 7 (50 minutes):
SIGNOFF FAIL, 20 groups pass. Routing, DRC and LVS passed and failed only on their pending
rows, which are removed; macros passed with the routed masters' LEF (section 2).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Result
   * - slack
     - setup met in func and shift at SS, TT and FF: +13.3 ps at SS (``axi_clken`` to
       ``axi_clken_q``), +56.9 ps TT, +81.8 ps FF; hold +11.3 ps SS, +4.6 ps TT, -3.2 ps FF
       (func) and -3.3 ps (shift), two endpoints, ``scan_in[21]`` into the switch's
       ``scan_in[5]`` pin
   * - clocks
     - ``axi_clken_q`` 60.3 ps before the core_clk port registers' mean at SS (limit
       55.6 ps; its leaf was aimed 55 ps early); clock slew 122.1 ps at TT on 4 pins, the AXI
       read-data registers ``axi_rdata[21]``, ``[22]``, ``[25]`` and ``[31]``, which stand at
       x = 333 to 336 um, 100 um east of the AXI ports, on one leaf with ``axi_rdata[23]``
       driven by ``wire5713`` (BUFx16f, added in the tree stage) at (237.5, 7.6) um
   * - electrical, structure
     - the 104 request header inputs that the switch does not read meet its pins with no port
       buffer, and the 104 [[allow]] unread_input names match no finding: at the top those
       inputs are read by the switch's pins. R21's change (no buffers) is undone in the flow,
       and the names leave the top's configuration; not yet built or run
   * - ir
     - VDD 2.89% (20.2 mV) at ``u_bank2``, VSS 2.70% at ``u_switch``. In ``ir/VDD.current.csv``
       the bank's current enters at x = 99.486 um, the middle of each of its 13 M6 supply
       stripes, and goes mostly through the one V6 via nearest to it: on the stripe at
       y = 46.055 um, 6.43 mA flows east to the via at x = 100.92 um (5.91 mA through it) and
       1.49 mA west. The north strip's drop of R21 is gone (no row over 5 mV there)
   * - levels
     - the switch's report says OPEN (section 6); the bank's PASS
   * - power
     - 365.5 mW at TT on the workload, 348.8 mW of it the partitions' own runs

``make check-ir`` then splits the drop: top 2.892% (over its 1%), bank 1.430%, switch 0.607%,
rail 4.322% (over 3%).

9 The project's checks on R22's finals
======================================

``make -k check-four-state check-scan check-flat-timing check-slvt``: four-state simulation
passes; scan shift passes at every level (bank 3,447 flops, switch 16,130, top 32,342 on
chains); SLVT 3.6% of 157,304 cells; flat timing fails 4 of 8 items:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -80.9 ps at ``u_switch/ag2_gnt_data[199]`` (the switch's own miss)
     - +12.2 ps
   * - func, FF
     - +68.7 ps
     - -17.5 ps at ``u_switch/u_bank_response2.in_data_q[236]`` (from a bank)
   * - shift, SS
     - +1106.9 ps
     - -32.4 ps at ``axi_clken_q``
   * - shift, FF
     - +1109.0 ps
     - -25.7 ps at ``u_switch/u_agent_grant2.hdr_credit_q``

The flat session now chooses its reference registers as the levels' SDC does (section 3), so
the port paths no longer fail on a reference taken from the clock's source. The levels' mean
arrivals at SS are 363.6 ps (top), 379.8 to 415.3 ps (banks) and 591.6 ps (switch).

10 Notes for the next build
===========================

- The AXI read-data registers of section 8's slew miss stand with their data logic (``_10980_``,
  ``_10961_``, ``_10902_``, ``_13493_``) at x = 331 to 336 um, y = 55 to 59 um, in the east strip
  beside ``u_bank3``; the other read-data registers stand by the AXI ports (``axi_rdata[3]`` at
  x = 205 um, y = 6 um). Their scan chain runs through them too (``axi_rdata[25]`` SI from
  ``wire5609`` at x = 308 um).
- In the top's IR analysis, the V6 via under the bank's heaviest node is a 3 by 2 array of
  32 nm cuts (``via6_7_544_288_3_2_340_80``), and the bank's supply stripes are 0.288 um wide;
  the node stands 1.43 um from that via along the stripe.
- ``signoff help layout`` says that a bare ``drt::check_drc`` also reports false markers at its
  tiles' edges, which sign-off leaves out; whether that accounts for the bank's 275 and the
  switch's 4,470 router violations has not been checked.

11 The top to its global route with commit ``9317bb2``'s flow
==============================================================

``make dir_top-grt`` with the port buffers back on the unread header inputs and the AXI enable
register's leaf aimed 40 ps early: all 104 of those inputs drive a port buffer in
``5_1_grt.odb``. After the tree the hold repair left ``axi_clken_q`` at -8.1 ps; after the
global route's repair it stood at -6.5 ps hold and +24.4 ps setup, and ``mend_hold`` put a
BUFx2 (LVT) ahead of its data: hold +3.3 ps, setup +5.2 ps (an RVT BUFx2 would have left
-0.5 ps of setup). The stage ends with 18,700 cells, setup +5.2 ps, hold +3.3 ps, on
estimated wires. The top was not routed or signed off with this flow; its databases after
the global route in the build folder are this run's, its routed and final ones R22's.
