=================
Rosemary-DIR runs
=================

1 Table of runs
===============

Each run that decided something is listed below with the stage it reached and its main figures.
Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% OCV and the
uncertainties, on estimated parasitics unless the stage is route. Overflow is the global router's
total. A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 9 10 9 12 8 18

   * - Run
     - Level
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area
   * - R01
     - all
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - bank 16,726 cells, switch 39,039, top 8,804 own
   * - R02
     - dir_bank
     - placement
     - +10.0
     - 0
     - \-
     - \-
     - \-
     - die 134.5 x 70.1 um, 54.9%
   * - R03
     - dir_bank
     - route, GDS
     - +38.7
     - 0
     - +5.6
     - 0
     - 0
     - 19,727 cells, 58.3%
   * - R04
     - dir_switch
     - global placement trials
     - \-
     - \-
     - \-
     - 91,644 to 1,381
     - \-
     - 50% down to 30%
   * - R05
     - dir_switch
     - placement, global route
     - -82.6
     - -1,840
     - +0.1
     - 991
     - \-
     - die 275.0 x 103.2 um, 30.3%
   * - R06
     - dir_top
     - placement, global route
     - -19.9
     - -19.9
     - +1.5
     - 254,771
     - \-
     - die 339.5 x 282.9 um
   * - R07
     - all
     - bench, mutants, coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11 runs pass; mutants 29, 29 and 30 of 30
   * - R08
     - dir_switch
     - placement, global route
     - -3.9
     - -9.1
     - 0.0
     - 0
     - \-
     - die 275.0 x 103.4 um, 30.4%, 49,548 cells
   * - R09
     - dir_top
     - placement, global route (scratch)
     - +13.8
     - 0
     - -9.8
     - 0
     - \-
     - die 339.5 x 282.9 um, 14,950 own cells
   * - R10
     - dir_bank
     - route, GDS, sign-off
     - +36.1
     - 0
     - +4.3
     - 0
     - 0
     - 19,722 cells; SIGNOFF PASS
   * - R11
     - dir_switch, dir_top
     - clock tree, routing (switch unfinished)
     - -125.1
     - -15,144
     - -33.4
     - 0
     - \-
     - switch 65,026 cells after the tree, 41.2%
   * - R12
     - dir_switch
     - clock tree
     - -23.7
     - -270
     - +9.5
     - \-
     - \-
     - 56,100 cells, 37.7%; 4,151 hold buffers (was 12,981)
   * - R13
     - dir_bank
     - route, ECO, GDS, sign-off
     - +39.5
     - 0
     - +3.2
     - 0
     - 0
     - 19,654 cells; SIGNOFF PASS
   * - R14
     - dir_switch, dir_top
     - switch global route (detailed route unfinished); top trials to the tree
     - +10.2
     - 0
     - +10.0
     - switch 0, top 9,057 at best
     - \-
     - switch -258.7 ps before the route-stage repair
   * - R15
     - dir_bank
     - route, ECO, GDS, sign-off (first sign-off failed on slew)
     - +36.1
     - 0
     - +5.4
     - 0
     - 0
     - 19,654 cells, 58.2%; SIGNOFF PASS
   * - R15
     - dir_switch
     - global route and repair; second global route not converged
     - -105.4
     - -67,014
     - +10.0
     - 0, then 472 after three rounds
     - \-
     - 61,107 cells, 39.4%; 8,843 hold cells
   * - R15
     - dir_switch
     - delay-cell port buffers: tree, global route and repair, second global route
     - -401.4
     - -88,745
     - -42.5
     - 0 after 28 rounds
     - \-
     - 56,547 cells, 38.2%; +5.6 ps after the tree
   * - R15
     - dir_top
     - trial tree and global route (switch tree-stage views)
     - +12.9
     - 0
     - -6.1
     - 827 after fifty rounds
     - \-
     - 16,503 cells
   * - R16
     - dir_switch
     - guide trials on the global-route stage's database (second routes, stored guides)
     - -401.4 to +15.4
     - -118,629 to 0
     - -97.1 to -13.6
     - 0 in each
     - \-
     - 56,547 cells, 38.2%
   * - R16
     - dir_bank
     - route on stored guides, ECO, GDS, sign-off
     - +41.4
     - 0
     - +6.0
     - 0
     - 0
     - 19,653 cells, 58.2%; SIGNOFF PASS
   * - R16
     - dir_switch
     - detailed route on stored guides, stopped in its fourth iteration
     - \-
     - \-
     - \-
     - 0
     - 16,303 after three iterations
     - 56,547 cells; 79% cell density at the north edge hot spot
   * - R16
     - dir_switch
     - trial: soft blockages along the bank-facing edges, to the global-route stage
     - +10.0
     - 0
     - +10.0
     - 0
     - \-
     - 59,572 cells, 39.1%; 3,565 hold cells at the edges, densest bin 71%
   * - R16
     - dir_top
     - trials: north strip fix to the global-route stage; detailed route on the switch's global-route views
     - +4.6
     - 0
     - +4.9
     - 0
     - 0 (detailed route, 67 min); ECO stopped in its incremental global route
     - 15,186 cells; extracted +17.2 ps, hold -10.8 ps before the ECO
   * - R17
     - dir_switch
     - edge bands and own hold repair, to the global-route stage
     - +10.0
     - 0
     - +10.0
     - 0
     - \-
     - 56,761 cells, 38.4%; 1,290 hold cells at the edges, densest bin 59%
   * - R17
     - dir_switch
     - detailed route on the stage's guides
     - -101.3 extracted
     - \-
     - +1.5 extracted
     - 0
     - 2 (M3 spacing at the core_clk pin), 1 h 10 min at ten threads
     - 56,761 cells
   * - R17
     - dir_top
     - trial: pass-through repeaters, to detailed route and the ECO's repair (switch's R17 global-route views)
     - +11.4 (global route); -3.9 extracted
     - 0
     - -2.2; -3.9 extracted
     - 0
     - 0 (detailed route, 40 min)
     - 15,476 cells, 72.5%; 42 slew misses extracted (264 in R16)
   * - R17
     - dir_switch
     - ECO: repair met on extracted wires, detailed route stopped three times on DRT-1231, stalled at 6,410; stopped
     - +0.3 after the repair (extracted wires)
     - 0
     - +1.5
     - \-
     - 6,410 (ECO's detailed route, stalled)
     - 586 cells new or resized
   * - R18
     - dir_switch
     - core_clk pin on M5, second slew repair (30%, scan_en free), to the global-route stage
     - -43.4
     - -213.2
     - +10.0
     - 0
     - \-
     - 58,878 cells, 39.7%, SLVT 2.6%
   * - R18
     - dir_switch
     - detailed route on the stage's guides
     - -105.5 extracted
     - \-
     - -0.8 extracted
     - 0
     - 0, 1 h 00 min at ten threads
     - 23 slew misses extracted (1,025 in R17)
   * - R18
     - dir_switch
     - ECO, first run: swaps routed again
     - -212.3 extracted
     - \-
     - +0.4 extracted
     - \-
     - 0 (router)
     - 160 cells new or resized, 505 nets routed again; GDS stopped
   * - R18
     - dir_switch
     - ECO with swaps kept in place, finish, sign-off
     - -66.9 extracted
     - -9,464
     - +0.7 extracted
     - \-
     - 0 (router)
     - 58,927 cells, 39.8%, SLVT 2.8%; 29 slew misses
   * - R18
     - dir_top
     - trial: south-channel repeaters, to the global-route stage (switch's R17 global-route views)
     - +10.1
     - 0
     - -4.1
     - 0
     - \-
     - 15,974 cells, 72.5%
   * - R18
     - dir_top
     - on the routed partitions' views (bank final, switch R18 final), to the detailed route
     - +10.1
     - 0
     - -1.6
     - 0
     - about 1,349, stalled; run lost before its report
     - 18,508 cells, 72.7%, SLVT 3.2%; 3,105 hold buffers at the tree stage

   * - R19
     - dir_bank
     - rebuilt on a new machine, to GDS
     - \-
     - \-
     - \-
     - 0
     - same databases as R16 to R18 (SHA-256)
     - 56 min in all
   * - R19
     - dir_switch
     - rebuilt, to the global-route stage
     - -56.1
     - -4,018
     - +10.0
     - 0
     - \-
     - 59,274 cells, 39.9%, SLVT 2.0%
   * - R19
     - dir_switch
     - detailed route, ECO, finish, sign-off (SIGNOFF OPEN)
     - -79.0 sign-off
     - \-
     - +2.2 sign-off
     - \-
     - 0 (router); sign-off DRC and LVS pass
     - 59,322 cells, 39.9%, SLVT 2.2%; port skew 81.6 ps
   * - R19
     - dir_top
     - on the routed partitions' views, to GDS
     - +19.1 extracted
     - \-
     - -4.3 extracted
     - 0
     - 1,353 (route, 1,348 M6 EolKeepOut); 10,009 after the ECO
     - 19,051 cells, 72.8%, SLVT 3.4%
   * - R20
     - dir_bank
     - rebuilt on a new machine, to GDS, sign-off
     - +41.4 ECO
     - \-
     - +6.0 ECO
     - 0
     - same databases as R16 to R19; SIGNOFF PASS
     - 28 checks passed
   * - R20
     - dir_switch
     - tree stage with the gate branches balanced
     - +10.8
     - 0
     - +10.0
     - \-
     - \-
     - 54,941 cells, 37.6%; port skew 37.5 ps (estimated wires, was 69.8)
   * - R20
     - dir_switch
     - global route
     - -44.6
     - -1,139.0
     - +7.8
     - 0
     - \-
     - 60,005 cells, 40.2%, SLVT 1.9%
   * - R20
     - dir_switch
     - detailed route, ECO, finish, sign-off
     - -75.2 sign-off
     - -16,440 sign-off
     - -2.1 sign-off
     - \-
     - 0 (route); 8,036 after the ECO
     - 60,068 cells, 40.2%, SLVT 2.2%
   * - R20
     - dir_top
     - on the final partitions' views, detailed route
     - +10.6 (global route)
     - 0
     - -10.6 (global route)
     - 0
     - 0 (route)
     - 18,120 cells, 72.7%, SLVT 3.4%
   * - R23
     - dir_bank
     - rebuilt from an empty build folder, to GDS and sign-off
     - +41.4 extracted
     - 0
     - +6.0 extracted
     - 0
     - 0 (sign-off)
     - SIGNOFF PASS, as R21
   * - R23
     - dir_switch
     - rebuilt from an empty build folder, to GDS and sign-off
     - -170.3 before the ECO, -90.1 after (sign-off)
     - -21,340 (sign-off)
     - +2.1 (sign-off, FF)
     - 0
     - 1,995 (ECO's router); sign-off DRC passes
     - SIGNOFF OPEN; 10 slew pins
   * - R23
     - dir_top
     - M7 pairs on the supply-stripe middles, leaf reach, ECO hold margin; to GDS and sign-off
     - +6.6 (sign-off)
     - 0
     - -0.74 (sign-off, shift, FF)
     - 0
     - 0
     - 19,321 cells, 72.8%; IR 0.86%
   * - R26
     - dir_switch
     - 50%, R08 arrangement: placement and global route
     - -116.0
     - -10,453
     - +3.8
     - 92,644
     - \-
     - 62.9 um row, 50.5%
   * - R26
     - dir_switch
     - 50%, data-flow fences: global placement (detailed placement and global route stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 62.9 um row, 50.5%
   * - R26
     - dir_switch
     - 50%, 512 crossing wires in the channels: placement and global route
     - -99.0
     - -16,667
     - +3.9
     - 35,378
     - \-
     - 62.9 um row, 50.5%
   * - R27
     - dir_bank
     - ECO stage again with the cut-point fix
     - +44.9 (flow)
     - 0
     - +6.0 (flow, FF)
     - \-
     - 0 (router)
     - SIGNOFF PASS, setup +44.9 ps, 0 router violations
   * - R27
     - dir_switch
     - ECO stage again with the cut-point fix
     - -83.5 (sign-off)
     - -19,530 (sign-off)
     - +0.5 (sign-off)
     - \-
     - 0 (router; R23 1,995)
     - routing passes; 8 slew pins; other checks not run
   * - R28
     - dir_bank ECO revision
     - patch copied and placed; route at 214 violations after four rounds
     - \-
     - \-
     - \-
     - \-
     - 214 (router)
     - 250 cells added (limit 150), 197 removed, 0 moved
   * - R29
     - dir_bank
     - rebuilt with the hold budgets; detailed route at 1 violation after 53 iterations, still running
     - +20.1 (grt)
     - 0
     - -12.8 (grt)
     - 0
     - 1 (router, unfinished)
     - 19,826 cells, 58.3%; 1,247 hold buffers at the tree stage
   * - R29
     - dir_switch
     - rebuilt with the hold budgets; detailed route stopped in its 18th iteration
     - +10.6 (grt)
     - 0
     - -58.8 (grt)
     - 0
     - 3,263 (router, stopped)
     - 62,435 cells, 40.7%; 5,785 cells added from the tree stage to the end of global route
   * - R30
     - dir_switch
     - final and sign-off (OPEN: slack, electrical)
     - -82.6 (sign-off)
     - -12,350 (sign-off)
     - +4.5 (sign-off)
     - 0
     - 0 (router)
     - 62,212 cells, 40.7%; 20 slew pins up to 395.2 ps
   * - R30
     - dir_bank
     - final and sign-off (FAIL: electrical, scan-enable slew)
     - +32.6 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 (router)
     - 19,826 cells, 58.3%
   * - R32
     - dir_bank
     - final; SIGNOFF PASS
     - +36.2 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0 (router)
     - 19,848 cells, 58.3%
   * - R33
     - dir_bank ECO revision
     - final; SIGNOFF PASS
     - +30.5 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - \-
     - 0 (router)
     - 21 cells added, 4 removed, 0 moved
   * - R33
     - dir_switch
     - final and sign-off (FAIL: constraint audit time-out; OPEN: slack, electrical)
     - -65.4 (sign-off)
     - -10,860 (sign-off)
     - +0.9 (sign-off)
     - 0
     - 0 (router)
     - 62,656 cells, 40.8%; 7 slew pins up to 405.9 ps
   * - R33
     - dir_top
     - final on the R32 bank and R33 switch
     - -9.4 (flow)
     - \-
     - -9.4 (flow)
     - \-
     - 0 (router)
     - 18,769 cells at global route
   * - R34
     - dir_top
     - sign-off of R33's top (FAIL: clocks; OPEN: slack, levels, goals)
     - -8.0 (sign-off)
     - -8 (sign-off)
     - -9.4 (sign-off, SS)
     - \-
     - 0 (router)
     - 96,719 um2 die; 305.9 mW
   * - R34
     - dir_switch
     - ECO stage with threshold swaps in place; final; slack and electrical checks
     - +9.0 (sign-off)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 62,656 cells, 40.8%, SLVT 4.0%; 7 slew pins up to 405.9 ps
   * - R35
     - dir_bank
     - clean checkout to final; SIGNOFF PASS
     - +36.2 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0 (router)
     - 19,848 cells, 58.3%, as R32
   * - R35
     - dir_switch
     - clean checkout at ``729bf80``: final; slack and electrical checks
     - +1.0 (sign-off)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 61,737 cells, 40.5%, SLVT 4.4%; 18 slew pins up to 684.8 ps
   * - R35
     - dir_switch
     - ECO and finish again at ``2c091a6`` (SDC read again on the extracted wires); sign-off (OPEN: electrical)
     - +10.0 (sign-off)
     - 0
     - +2.7 (sign-off, FF)
     - 0
     - 0 (router)
     - 61,737 cells, 40.5%, SLVT 4.5%; 49 slew pins up to 684.8 ps
   * - R36
     - dir_switch
     - R35's routed database; ECO and finish at ``2e96a83`` (slew guard and repair on the extracted wires); sign-off: SIGNOFF PASS
     - +11.5 (sign-off)
     - 0
     - +2.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 61,748 cells, 40.5%, SLVT 4.5%; 0 slew pins, worst 305.0 ps
   * - R36
     - dir_bank
     - ECO at ``2e96a83``: the routed database passes through, final as R32
     - +36.2
     - 0
     - +5.7 (FF)
     - 0
     - 0 (router)
     - 19,848 cells, 58.3%, as R32

2 Records
=========

The records below give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Runs
     - Record
   * - R01
     - `First synthesis of every level <r01_first_synthesis.rst>`__
   * - R02, R03
     - `Bank floorplan, placement and route <r02_bank_floorplan_to_gds.rst>`__
   * - R04, R05
     - `Switch row and its routing <r04_switch_row.rst>`__
   * - R06
     - `Top placement and route <r06_top_global_route.rst>`__
   * - R07
     - `Bench, mutants, coverage <r07_bench_and_mutants.rst>`__
   * - R08
     - `Switch timing and row congestion <r08_switch_closure.rst>`__
   * - R09
     - `Top global route, continued <r09_top_global_route.rst>`__
   * - R10
     - `Bank sign-off, full <r10_bank_signoff.rst>`__
   * - R11
     - `Clock trees of the switch and top <r11_clock_trees.rst>`__
   * - R12
     - `Clock-gate chains, hold repair and top trees <r12_trees_and_hold.rst>`__
   * - R13
     - `Bank rebuilt, ECO stage, sign-off <r13_bank_eco_signoff.rst>`__
   * - R14
     - `Switch route, top strips and top trees <r14_switch_route_top_trials.rst>`__
   * - R15
     - `Route in two stages, ECO repairs, top strip <r15_route_stages_eco_top_strip.rst>`__
   * - R16
     - `Detailed route on stored guides <r16_route_on_guides.rst>`__
   * - R17
     - `Switch edge density and the pass-through wires <r17_switch_edge_and_pass_through.rst>`__
   * - R18
     - `Switch slew on routed wires, ECO placement <r18_switch_slew_and_eco_placement.rst>`__
   * - R19
     - `Rebuild on a new machine, the top's route <r19_rebuild_and_top_route.rst>`__
   * - R20
     - `Clock-gate branches balanced, the top's pins against its obstructions <r20_gate_balance_and_top_pins.rst>`__
   * - R21
     - `The top's first full sign-off run, and the ECO's route <r21_top_signoff_and_eco_route.rst>`__
   * - R22
     - `The top's grid beside the blocks, the routed masters, the switch's ECO <r22_rebuild_with_r21_fixes.rst>`__
   * - R23
     - `A clean rebuild of every level, the top's IR, clock leaf and hold <r23_clean_rebuild_and_top_fixes.rst>`__
   * - R24
     - `Surviving mutants shown to change no port <r24_surviving_mutants.rst>`__
   * - R25
     - `The AXI enable register, flat timing's port reference, hold budgets <r25_top_axi_and_flat_hold.rst>`__
   * - R26
     - `The switch row at 50%: three attempts <r26_switch_row_at_50.rst>`__
   * - R27
     - `ECO route: wire cut points on flop pins <r27_eco_route_cut_points.rst>`__
   * - R28
     - `ECO revision of the bank, first pass <r28_eco_revision_first_pass.rst>`__
   * - R29
     - `Rebuild with the partition hold budgets, stopped in routing <r29_hold_budgets_rebuild.rst>`__
   * - R30
     - `Switch input delay cells at their flops, the bank's bounded route <r30_switch_input_delay_cells.rst>`__
   * - R31
     - `Write-back stage of five beats, AXI valids in reset, the rebuild's first stages <r31_writeback_axi_reset_rebuild.rst>`__
   * - R32
     - `The bank's pin band, the ECO stage's route check, repeated splits <r32_pin_band_and_hold_split.rst>`__
   * - R33
     - `The ECO patch by proof, the switch's final database, the top <r33_proved_patch_switch_final_top.rst>`__
   * - R34
     - `The top's sign-off on the new partitions, the enable register's window, threshold swaps <r34_top_signoff_enable_window_switch_swaps.rst>`__
   * - R35
     - `The bank and the switch from a clean checkout, the ports' reference register <r35_clean_rebuild_port_reference.rst>`__
   * - R36
     - `The ECO stage's slew guard and its repair on the extracted wires; the switch signed off <r36_eco_slew_guard.rst>`__
