===================================================
R17 Switch edge density and the pass-through wires
===================================================

1 Switch, hold cells on the global router's wires
=================================================

In R16 the switch's detailed route stopped converging at the north edge, where hold cells,
input port buffers and port registers filled 79% of two 10 um bins. A trial with soft
blockages along both edges (R16, section 5) halved the flops there but still put 3,565 hold
cells at the edges. Its databases were read again here, outside make, with the flow's views
and SDC.

Hold cells by the port group they follow, in the trial's ``5_1_grt.odb`` (a hold cell on an
internal path counts as internal):

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Source
     - hold cells
   * - bank 0, 1, 2 responses (``bk0_rsp`` to ``bk2_rsp``)
     - 774, 1,255, 1,181
   * - bank 3 responses
     - 6
   * - agent requests
     - 1,257
   * - internal
     - 2,679

A bank 1 response bit (``bk1_rsp_data[251]`` to ``u_bank_response1.in_data_q[251]``) was
timed on the tree stage's database, first on the placement estimate and then after a global
route in the same session:

.. code-block:: text

   placement estimate   fast hold   +7.7 ps   capture clock 241.3 ps   slow 367.6 ps
   global route         fast hold  -51.7 ps   capture clock 297.0 ps   slow 446.0 ps
     clkbuf_1_0_0_core_clk/Y -> clkbuf_leaf_4_core_clk/A   wire 16.3 -> 71.5 ps, slew 62 -> 218 ps

The register sits behind the response unit's clock gate, on the tree that the builder makes
for the clock gates. Its upper net ``clknet_1_0_0_core_clk`` joins seven pins across 94 by
51 um, and the router's Steiner tree takes the leaf buffer 45 um from the driver by way of
x = 70 um and y = 85 um, about 120 um of M4 to M6. The reference register of the port budgets
sits on the ungated tree and moved by 2 ps, so the gated branch arrives some 56 ps later at
the fast corner than the tree stage balanced it for. Reading the SDC again after the global
route picked another reference register at the same arrival (211.1 against 210.6 ps, early),
so that was not taken up.

Each input then took a chain of BUFx2, 11.5 ps each at the fast corner and 22 ps at the slow
one, ahead of and behind its HB4xp67 port buffer (46.4 and 80.1 ps on these short nets): five
or six buffers where one more delay cell would do. The first pass of the shared hold repair
allows delay cells only where 200 ps of setup remain, which these inputs (about 228 ps before
repair) do not keep after a delay cell.

Fix (commit f3d692d): the switch's floorplan keeps the soft bands of the trial, 5 um deep along
the north and south core edges (flow/dir_switch/floorplan.tcl), and the switch repairs hold at
the global-route and ECO stages with a hold script of its own (flow/dir_switch/hold.tcl), which
adds a second delay-cell pass down to 100 ps of setup ahead of the buffers. The bank's stages
are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Switch, global-route stage
     - baseline (flow of bb616fc)
     - edge trial (R16)
     - flow of f3d692d
   * - hold cells added by the stage
     - 2,118
     - 3,595 (1,231 + 2,364)
     - 1,278 (456 + 562 + 258 + 2)
   * - hold cells within 10 um of an edge
     - 2,124
     - 3,565
     - 1,290
   * - flops within 10 um of an edge
     - 2,698
     - 1,295
     - 1,295
   * - densest 10 um bin
     - 79%
     - 71%
     - 59%
   * - setup WNS / hold WNS after the repair, before legalization
     - -126.8 ps / +10.0 ps
     - +10.0 ps, TNS 0 / +10.0 ps
     - +10.0 ps, TNS 0 / +10.0 ps
   * - cells, utilization
     - 56,547, 38.2%
     - 59,572, 39.1%
     - 56,761, 38.4%
   * - overflow
     - 0
     - 0
     - 0

The stages up to the tree repeat the trial exactly (tree stage: -6.6 ps, hold +9.8 ps, 54,397
cells). The gate tree's own skew on routed wires is not repaired: the tree builder still
balances it on the placement estimate, and the 1,278 hold cells pay for it.

2 Switch, detailed route
========================

The route stage (flow of f3d692d, ten threads) routed the switch along the global-route
stage's guides in 1 h 09 min 44 s, with a peak of 32.6 GB. The router's counts after each
iteration, against R16's run on the baseline's guides:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12 12

   * - Run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 64
   * - R16, flow of 9f293f7
     - 53,220
     - 19,579
     - 16,303
     - stopped
     -
     -
     -
   * - R17, flow of f3d692d
     - 41,322
     - 10,249
     - 8,540
     - 540
     - 71
     - 18
     - 10, then 2

The two left are M3 spacing between the core_clk pin and two status pins beside it on the
south edge::

    violation type: Metal Spacing
        srcs: net:core_clk net:sts_conflicts[25]
        bbox = (174.9780, 0.0000) - (174.9960, 0.1250) on Layer M3
    violation type: Metal Spacing
        srcs: net:core_clk net:sts_conflicts[31]
        bbox = (175.0140, 0.0000) - (175.0320, 0.1250) on Layer M3

The routed wires total 1,068,886 um with 914,979 vias (M2 179,990, M3 308,425, M4 279,950,
M5 145,943, M6 154,576 um).
The routed database's picture is runs/dir_switch_route.png, drawn by flow/lib/route_picture.tcl
(power and ground nets hidden).

3 Top, pass-through slew and the ECO's global route
===================================================

The top trial of R16 (switch's global-route views of R16, bank's final views) was extracted
after its detailed route. With scan_en free, 264 pins broke the 320 ps slew limit, 245 of them
second-stage D pins of the pass-through at 540 to 737 ps, and the AXI clock gate's scan_mode
input at 915 to 1,037 ps (scan_mode is a constant in the functional mode, so no repair saw its
net). The first stage's 544 wires were driven by 295 INVx4 inverters, 238 BUFx16f and 10
BUFx12f repeaters that the global-route stage had put at y = 196.8 um, and one BUFx3.

.. code-block:: text

   Net pt_stage1[333]   INVx4_ASAP7_75t_L (179, 278) -> pt_out[333] D (177, 3)
    Wire capacitance: 77.23 fF       274.7 um of M7 guides (0.27 fF/um; the estimate takes 0.147)

The wire sets the slew: with every INVx4 swapped for an INVx13 on the same parasitics, the
worst fell only from 737 to 647 ps and 226 pins still missed. The ECO stage then inserted 560
buffers in 295 nets (``RSZ-0038``), legalization moved one 48.8 um, and the router's
incremental global route was still running after 30 minutes (R16). A variant of the ECO that
routed every net globally from the start after the repair (outside make, four threads) ran 39
extra rounds in 15 minutes without reaching 0 overflow and was stopped: the ECO's repair, not
the router's mode, is what has to shrink.

Fix (flow/dir_top/cts.tcl): when the tree stage frees the first stage's wires, each gets a
BUFx16f repeater in the north channel under its bit (80 um from the inverter, 200 um from the
second stage), and the scan controls' nets are repaired for slew with scan_en and scan_mode
free. A top trial on the switch's new global-route views (section 1) and the bank's final views
gave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - tree
     - 543 repeaters at y = 201.5 um; slew repair 48 buffers in 31 nets; setup -2.2 ps, hold -6.3 ps
   * - global route
     - 0 overflow; slew repair 46 buffers in 45 nets; setup +11.4 ps, TNS 0, hold -2.2 ps;
       15,476 cells, 72.5%, SLVT 4.3%
   * - detailed route
     - 0 violations after 8 iterations (7,791, 1,218, 880, 105, 16, 15, 15, 0), 39 min 56 s at
       four threads, 497,224 um, peak 13.8 GB
   * - ECO, extracted before
     - setup -3.9 ps, hold -3.9 ps; 42 pins over the slew limit with scan_en free (264 in R16),
       37 of them second-stage D pins at 321 to 435 ps, none on the scan controls
   * - ECO repair
     - 92 buffers in 92 nets, 93 cells new or resized, 228 nets routed again (565 cells and
       1,289 nets in R16); the incremental global route ended

The ECO's detailed route was stopped in its first iteration (5,683 violations after iteration
0), because the switch's ECO beside it needed the memory (section 4). The repeater leaves some
200 um of M7 to the second stage, and 37 of those wires still break the limit by up to 115 ps
before the ECO; a second repeater in the south channel would halve that length. The top has
not yet run on the switch's routed views.

4 Switch, ECO
=============

The ECO stage extracted the routed switch in a session of its own and timed it: setup -101.3
ps (896 endpoints, worst ``wb_data[219]``), hold +1.5 ps. Its repair with scan_en free found
509 slew misses and put 421 buffers in 491 nets (36 cells resized), repaired setup to +0.3 ps
on the extracted wires (110 cells resized, 10 buffers) and hold to +1.5 ps (11 buffers): 586
cells new or resized, legalized within 2.7 um.

The first version of the stage routed again the nets of every cell within 1 um of those,
14,423 nets. Its incremental global route was still ripping up nets round its congestion after
22 minutes and was stopped; bounded to five rounds with the overflow allowed
(``-allow_congestion -congestion_iterations 5``, commit af8bf08), it ended within minutes, and the
detailed route began with 64,740 violations (35,884 to 48,837 during its second iteration). It
was then killed for memory, at 34.8 GB beside the top trial's ECO (14 GB):

.. code-block:: text

   Out of memory: Killed process 23927 (openroad.bin) total-vm:35733240kB, anon-rss:34791724kB

The switch now routes again only the nets of the changed cells (``eco_neighbours 0`` in its
settings, commit 39eafe1), 1,379 nets, and leaves the neighbours to the stage's retries on a
pin without access. Its detailed route went 35,673 and 2,468 violations after iterations 0 and
1, then stopped on

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank_response1.entries\[668\]$_DFF_P_/SE does not have access point
   eco: detailed_route stopped (DRT-1231); 150 nets within 2.0 um routed again
   [ERROR DRT-1231] Pin u_bank_response1.in_data_q\[224\]$_DFF_P_/SE does not have access point
   eco: detailed_route stopped (DRT-1231); 329 nets within 4.0 um routed again
   [ERROR DRT-1231] Pin u_ingress0.data_entries\[273\]$_DFF_P_/SI does not have access point
   eco: detailed_route stopped (DRT-1231); 1232 nets within 8.0 um routed again

Each retry routes the whole block again from its first iteration, about 35 minutes a try at
ten threads: 38,437 and 4,984 violations after iterations 0 and 1 in the second try, 41,605
and 7,333 in the third, 44,644 after iteration 0 in the fourth. Every stop came in the third
iteration, at a scan pin (SE or SI) of a flop in the crowded bank-facing rows.

The fourth try passed that iteration (44,644, 9,125 and 7,856 violations after iterations 0 to
2) but stalled at 6,410 from its fifth iteration on, with no change through its 54th, and was
stopped there, 2 h 44 min into the stage. Its last count by type and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    128      0     87      0    109      0
    EOL                  0    327      0    130      0     42      0     24      0      4
    Metal Spacing      351    844      0    513      0     70      0     15      0      3
    Short                0    899     22    302      0    164      0     99      2     16
    eolKeepOut           0   1698      0    352      0    170      0    117      0     15

The switch therefore has a routed database from the route stage (2 violations) but no ECO
database, GDS or sign-off run. The retries destroy the wires of more and more nets (150, 329
and 1,232) but keep their guides from before the repair, and the stalled count suggests that
the last ones no longer fit them; that was not examined. Next: repair the slew misses (509
with scan_en free, most of the ECO's cells) at the global-route stage, where the router still
places their buffers, so that the ECO has little to do; and route the ECO's changed nets
globally again after each retry.
