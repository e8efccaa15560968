# Rosemary-DIR

Rosemary-DIR is the queued-lock directory of a shared-memory server hub. Four agents lock and
release 64-byte lines through it. Each line has one holder at a time, later lockers wait in a
per-line chain, and a release hands the line with its data to the head waiter or writes it back to
the home agent. The block has four address-interleaved bank partitions (one master, `dir_bank`,
placed four times, each with nine two-port register files), an agent switch partition
(`dir_switch`) and the top (`dir_top`), which also carries the home agent's 544-bit pass-through
bus in two stages on its own clock. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C.

![dir_top placed, with the four banks and the switch](runs/dir_top_place_centred.png)

The design is **not signed off**. R23 rebuilt every level from an empty build folder and ran
sign-off in full on each. The bank passes every check (SIGNOFF PASS), though its ECO's route
ends at 275 router violations that sign-off's checks do not report. The switch is SIGNOFF
OPEN: 24 groups pass, setup misses by 90.1 ps and 10 pins by slew. The top meets setup in
both modes at SS, TT and FF, hold in the functional mode at every corner, and passes
routing, macros, LVS, DRC, clocks (port skew and clock slew), electrical, structure and IR
(0.86% VDD, within its 1%); it misses hold by 0.74 ps at FF in the shift mode at the AXI
enable register, and its levels check is open on the switch. Its full run ended SIGNOFF FAIL
only on four pending rows that no longer had a miss under them, which are removed; see the
table and `signoff/pending`. The RTL is frozen, and the outline is set (section 8.1 of the
specification).

## Targets and results

The figures come from the runs named in the last column, listed in `runs/index.rst`. R23's figures come from the flow of commit `3da0957` for the bank and the switch and `2e22329` for the top, with the checks' scripts of commit `2e22329`. R22's switch and top figures come from the flow of commit `6cfab84` (the switch's stages up to its ECO unchanged since `a225eeb`), with the checks' scripts of that commit. The bank's
come from the flow of commit `9f293f7` (its stages up to the global route unchanged since
`bb616fc`; its ECO stage, run again with the script of commit `af8bf08`, wrote the same
database; that stage, run again on the scripts of commits `0dee339` and `e29e048`, wrote it
once more) on the RTL of commit `689efc1` (frozen); the switch's and the top's R20 figures from the flow of commit `66a7c68`, as are
the R20 databases that R21's sign-off runs and checks judged (the checks' scripts of commit
`dea2717`); R21's bank ECO trials from the flow of commits `ebd9d2f` to `aca3f7f`; their R19
figures from the
flow of commit `6b91ab8`, the switch's R18 figures from the flow of `e29e048`, and its earlier
ones from the flows of `bb616fc` to `f3d692d` (R15 to R17); the top's trial figures from the
flows of commits `0d2b73d` to
`debc06b` (R15), `614e599` and `6e73065` (R16) and `423d63f` (R17). Timing is at SS with 5%
OCV and the uncertainties.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core clock, loop at stage D | 900 MHz (1.111 ns) | bank +41.4 ps setup (SS), +6.0 ps hold (FF), sign-off on the routed bank; the same again from an empty build folder, SIGNOFF PASS | R16, R23 |
| switch, placed | 1.111 ns | -3.9 ps WNS, -9.1 ps TNS (was -82.6 ps) | R08 |
| switch, after its clock tree | 1.111 ns | +10.8 ps WNS, 0 TNS, hold +10.0 ps (estimated wires), with the clock gates' branches brought to one arrival (R19: -30.1 ps) | R20 |
| switch, global route | 0 overflow, timing met | -44.6 ps WNS, TNS -1,139.0 ps, hold +7.8 ps after the repair; 60,005 cells, 0 overflow (R19: -56.1 ps, TNS -4,018 ps) | R20 |
| switch, detailed route | 0 violations | 0, in 69 min at ten threads; extracted -124.2 ps setup, +0.2 ps hold before the ECO | R20 |
| switch, ECO and final database | timing met, 0 violations | the ECO, on the level's layers, stopped on a pin without access and routed every net again: 4,470 router violations (sign-off's routing, DRC and LVS pass); sign-off in one run: SIGNOFF OPEN, 24 groups pass, setup -84.4 ps (837 endpoints), hold -0.15 ps, 4 pins over the slew limit (up to 341.4 ps); clocks (port-register skew 43.2 ps), IR (0.61%), power 60.70 mW, DRC (62 of 308 windows) pass (R20: -75.2 ps, 8 pins) | R22 |
| switch, ECO and final database (R23 rebuild) | timing met, 0 violations | route stage's extracted wires -170.3 ps (R22: -124.2 ps from the same global route); the ECO stopped on a pin without access and routed every net again: 1,995 router violations (sign-off's routing, DRC and LVS pass); sign-off: SIGNOFF OPEN, 24 groups pass, setup -90.1 ps (1,057 endpoints), hold met (+2.1 ps at FF), 10 pins over the slew limit (up to 591.1 ps); IR 0.61%, power 60.66 mW (R22: -84.4 ps, 4 pins, 341.4 ps) | R23 |
| top, after its tree (trial) | 1.111 ns | +4.6 ps WNS, 0 TNS, hold +4.9 ps (first pass-through stage on its own clock branch; R11 switch views); -9.8 ps, hold -5.5 ps on the switch's global-route views | R16 |
| top, global and detailed route (trial) | 0 overflow, 0 violations | +11.4 ps, hold -2.2 ps at the global-route stage; 0 violations in 40 min; extracted -3.9 ps, hold -3.9 ps, 42 slew misses (264 in R16) before the ECO (switch's R17 global-route views) | R17 |
| top, on the routed partitions' views | 0 overflow, 0 violations | tree: 2,742 hold buffers, -14.9 ps, hold -12.4 ps; global route 0 overflow, +10.6 ps, hold -10.6 ps, 18,120 cells; detailed route 0 violations after seven iterations (R19: 1,353); after the ECO (0 violations) extracted setup -207.1 ps, hold -13.1 ps | R20 |
| top, sign-off (R20's final top) | SIGNOFF PASS | FAIL: 20 groups pass; setup -206.2 ps (one path, the ECO's net9619 round a bank on M2 and M3), hold -15.0 to -18.5 ps (axi_clken_q), slew up to 752 ps, VSS drop 6.88%, LVS and 81 DRC rules on the misplaced banks, 22 shorts from the grid's M6 straps, M6 LEF differences, structure lists; scan shift passes on all 35 chains | R21 |
| top, trial with R21's flow on R20's views | 0 violations, timing met | global route +10.6 ps, hold -5.6 ps; detailed route 0 violations; after the ECO setup +21.7 ps (R20: -207.1 ps), hold -3.7 ps at axi_clken_q (outside make) | R21 |
| top, rebuilt on R22's views | 0 overflow, 0 violations, timing met | global route 0 overflow, -0.4 ps, hold +5.0 ps; detailed route 0 violations (18 iterations, 26 min); ECO setup +4.5 ps, hold -0.0 ps, 0 violations; every block at its place in the GDS | R22 |
| top, sign-off (R22) | SIGNOFF PASS | FAIL: 20 groups pass, routing, macros, LVS and DRC (198 of 986 windows) among them; setup met at SS, TT and FF in both modes (+13.3 ps at SS), hold -3.2 ps at FF (a scan input into the switch); clocks: port skew 60.3 ps at axi_clken_q, clock slew 122 ps on one AXI leaf; port buffers and the [[allow]] list on 104 unread header inputs; IR 2.89% VDD, 2.70% VSS where the analysis feeds each partition's current in at its stripes' middles; levels open on the switch; power 365.5 mW (TT) | R22 |
| top, rebuilt (R23) | 0 overflow, 0 violations, timing met | M7 pairs on the partitions' supply-stripe middles, 21-cut V6 arrays; tree: four far leaves split, 808 delay buffers; global route 0 overflow, +10.6 ps, hold -2.2 ps; detailed route 0 violations (25.6 min); ECO -6.1 ps setup, hold +1.1 ps, 0 violations | R23 |
| top, sign-off (R23) | SIGNOFF PASS | FAIL on four pending rows with nothing left under them (removed); otherwise OPEN: 23 groups pass, among them clocks, electrical, structure, routing, macros, LVS, DRC (198 of 986 windows) and IR (0.86% VDD, 0.56% VSS); setup met at SS, TT and FF in both modes (+6.6 ps at SS), hold met in func (+1.0 ps at FF), -0.74 ps at FF in shift at axi_clken_q; levels open on the switch; power 365.8 mW (TT) | R23 |
| flat timing (R23's finals) | met | func: setup -90.1 ps at SS (inside the switch), hold -13.1 ps at FF (banks into the switch); shift: hold -51.1 ps at SS, -26.1 ps at FF (axi_clken_q) | R23 |
| flat timing (R22's finals) | met | func: setup -80.9 ps at SS (inside the switch), hold -17.5 ps at FF (banks into the switch); shift: hold -32.4 ps at SS (axi_clken_q), -25.7 ps at FF (in the switch); port budgets now count from the register nearest the mean arrival of all levels' registers; level means at SS: top 363.6 ps, banks 379.8 to 415.3 ps, switch 591.6 ps | R22 |
| throughput, sustained workload | 3.6 G requests/s | 3.6004 G requests/s, 0 arbitration conflicts | bench, workload run |
| latency port to port, uncontended lock | within 11 cycles | 9 edges (bench checks it) | bench |
| bank utilization at start | 54% | 54.9% | R02 |
| switch utilization at start | 50% | 30.4% (row made 103.2 um tall, section 8.4 of the specification) | R08 |
| channels between partitions | at most 12 um | 11.47 and 11.73 um | R06 |
| outline | 1.2:1 | 339.528 x 282.940 um, 1.200, set at RTL freeze | R06 |
| SLVT share | at most 35% | bank 4.8%, switch 2.2%, top 3.1%, 3.6% of the block's 157,911 cells (final netlists) | R23 |
| global route overflow | 0 | bank 0; switch 0; top 0 after its tree (trials, was 827 after fifty rounds in R15) | R16, R17 |
| DRC, LVS | clean | bank clean (258 rules, no marker judged; sign-off leaves out 14 rules that stock blocks break too); switch: DRC (62 of 308 windows) and LVS pass; top: DRC (198 of 986 windows) and LVS pass on the merged GDS | R16, R22, R23 |
| static IR drop | 3% a rail (2% partition, 1% top) | bank 1.43% VDD, 1.29% VSS; switch 0.58% VDD, 0.61% VSS; top 0.86% VDD, 0.56% VSS (R22: 2.89%, 2.70%); rail 2.29% | R16, R23 |
| gate-level bench | every run | bank 22 of 22 (synthesized and final netlists); bank scan shift passes on its final netlist | R16 |
| mutants caught | 85% and 70% | top 29/30, bank 29/30, switch 30/30; control 20, 20, 20 of 20 | R07, CI |
| coverage | 90% lines and branches | top 100% and 100%; passes at every level in CI | CI |
| cells (synthesis) | about 113,000 placed | 114,747 synthesized (bank 16,726, switch 39,039, top 8,804) | R01 |

The bank's power, 72.03 mW on the workload, counts its register files twice (their Liberty
power and the specification's 2 and 1.5 mW a macro), so it and the IR drop are estimates.

## Status

Closed:
- specification, interface, review table and integration notes in `doc/`
- two Murphi models (`make model`, outside CI), and every counterexample they found as a named
  bench case
- the whole RTL at full size, with REQ_QUEUE_DEPTH set to 24 from the first synthesis; RTL
  freeze, declared here and in section 8.1 of the specification, with the outline it gives
- the self-checking testbench, compared cycle by cycle with the reference model, eleven runs
  passing at every level and on the bank's netlists
- constraints by level and mode, the Tcl flow through GDS with an ECO stage on the routed
  database, scan insertion with chains ordered by clock net
- the bank routed again with this landing's route stage (detailed route along the global-route
  stage's guides, the ECO), streamed to GDS with SIGNOFF PASS, its figures recorded in
  `runs/signoff.csv`
- the top's north strip: its global route after the tree ends with 0 overflow in trials, with
  the first pass-through stage on a clock branch of its own (R16)
- the switch's tree without the scan-enable chase and with a third of the hold buffers (R12),
  its global route with 0 overflow and timing met (R14, R17), and its detailed route down to
  2 violations, with soft bands along its bank-facing edges and delay cells for the hold of
  its bank-facing inputs (R17)
- the top and the switch built through make to GDS and signed off in full, each in one run
  (R22): the top's routing, macros, LVS and DRC pass with every block in place and the core
  grid off the partitions, and setup is met at every corner
- the top's IR (0.86% VDD with the M7 pairs on the partitions' supply-stripe middles), its
  clocks (port skew and clock slew), port buffers and structure lists, signed off in R23's run
- coverage in CI

Open:
- the top: hold -0.74 ps at FF in the shift mode at the AXI enable register (`axi_clken_q`,
  which stands in a window of a few ps between hold at FF and setup at SS); the tree's
  balancing now puts the top's registers at 536.8 ps and the partitions' at 541.2 ps (SS,
  estimates), with 808 delay buffers, which R23 did not look into
- the switch: setup (-90.1 ps) and slew (10 pins, up to 591.1 ps); its ECO's route after a stop on
  a pin without access ends at 1,995 router violations (R22: 4,470), and its detailed route did
  not repeat R22's exactly at the same thread count (extracted -170.3 ps against -124.2 ps, R23)
- flat timing: hold from the banks into the switch (-13.1 ps at FF), which the top's run on
  the switch's views does not show, and the AXI enable register's shift-mode hold (-51.1 ps at
  SS in the flat session against +6.6 ps in the top's own run, R23)
- the bank's ECO route, which ends at 275 router violations that sign-off does not report;
  two of them looked up in its GDS show no second net's metal (R22), the rest not looked at
- the ECO revision and the hand-off views
- two mutants survive, with the tests tried in `runs/r07_bench_and_mutants.rst`
- the misses of the project's own checks and of sign-off stand in `signoff/pending`

## Use

The project needs the machine's tools: `signoff` (the sign-off command), Verilator, Yosys with
read_slang, OpenROAD and OpenSTA, KLayout, Icarus Verilog, the ASAP7 platform under `$FLOW_HOME`,
and rumur (Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level; the bank through global placement with its constraint, macro and supply checks; the floorplan and scan target check; sign-off's early run at every level; the project's own check self-tests |
| `make dir_bank-finish` | one level through synthesis, floorplan, placement, clock tree, global route with repair (`-grt`), detailed route along its guides (`-route`), the ECO stage on the routed database and GDS (likewise `dir_switch`, `dir_top`; each stage is redone only when its inputs' content changes; the switch's stages run at 10 threads, the top's at 8 and the bank's at 4) |
| `make dir_top-congestion` | a placed level's global route with ten rounds of rerouting, and its pictures |
| `make model` | the Murphi models; `make model-faults` shows each check failing on a planted fault |
| `make check-all` | four-state simulation, scan shift, flat timing, SLVT share and IR split |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the own checks |

`build/` holds every output and is never committed.
