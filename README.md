# Rosemary-DIR

Rosemary-DIR is the queued-lock directory of a shared-memory server hub. Four agents lock and
release 64-byte lines through it. Each line has one holder at a time, later lockers wait in a
per-line chain, and a release hands the line with its data to the head waiter or writes it back to
the home agent. The block has four address-interleaved bank partitions (one master, `dir_bank`,
placed four times, each with nine two-port register files), an agent switch partition
(`dir_switch`) and the top (`dir_top`), which also carries the home agent's 544-bit pass-through
bus in two stages on its own clock. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C.

![dir_top placed, with the four banks and the switch](runs/dir_top_place_centred.png)

The design is **not signed off**. The bank passes every sign-off check (SIGNOFF PASS, R20),
though its ECO's route ends at 275 router violations that sign-off's checks do not report
(R21). The switch's sign-off groups, run in parts on its R20 database, pass but for setup
(-75.2 ps) and slew (8 pins); its clocks now pass (port-register skew 43.3 ps). Every check of
sign-off has now run on the top (R21, on R20's final top): it fails on structure, macros, IR,
DRC, LVS, slack, electrical and levels. The causes found are in the flow, and fixed there but
not yet built: the ECO's incremental route ran without the level's routing layers (the
top's -206 ps and 752 ps slew on one net), the GDS merge put three of the four banks out of
place (LVS, most DRC markers), and the top's core grid ran M6 straps across the partitions
(22 shorts). The RTL is frozen, and the outline is set (section 8.1 of the specification).

## Targets and results

The figures come from the runs named in the last column, listed in `runs/index.rst`. The bank's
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
| core clock, loop at stage D | 900 MHz (1.111 ns) | bank +41.4 ps setup (SS), +6.0 ps hold (FF), sign-off on the routed bank | R16 |
| switch, placed | 1.111 ns | -3.9 ps WNS, -9.1 ps TNS (was -82.6 ps) | R08 |
| switch, after its clock tree | 1.111 ns | +10.8 ps WNS, 0 TNS, hold +10.0 ps (estimated wires), with the clock gates' branches brought to one arrival (R19: -30.1 ps) | R20 |
| switch, global route | 0 overflow, timing met | -44.6 ps WNS, TNS -1,139.0 ps, hold +7.8 ps after the repair; 60,005 cells, 0 overflow (R19: -56.1 ps, TNS -4,018 ps) | R20 |
| switch, detailed route | 0 violations | 0, in 69 min at ten threads; extracted -124.2 ps setup, +0.2 ps hold before the ECO | R20 |
| switch, ECO and final database | timing met, 0 violations | the ECO's route stopped four times on pins without access and ended at 8,036 violations; sign-off: setup -75.2 ps, hold -2.1 ps, 8 (SS) pins over the slew limit (up to 347.2 ps); LVS, IR, power, DRC, routing and clocks pass (port-register skew 43.3 ps, R21) | R20, R21 |
| top, after its tree (trial) | 1.111 ns | +4.6 ps WNS, 0 TNS, hold +4.9 ps (first pass-through stage on its own clock branch; R11 switch views); -9.8 ps, hold -5.5 ps on the switch's global-route views | R16 |
| top, global and detailed route (trial) | 0 overflow, 0 violations | +11.4 ps, hold -2.2 ps at the global-route stage; 0 violations in 40 min; extracted -3.9 ps, hold -3.9 ps, 42 slew misses (264 in R16) before the ECO (switch's R17 global-route views) | R17 |
| top, on the routed partitions' views | 0 overflow, 0 violations | tree: 2,742 hold buffers, -14.9 ps, hold -12.4 ps; global route 0 overflow, +10.6 ps, hold -10.6 ps, 18,120 cells; detailed route 0 violations after seven iterations (R19: 1,353); after the ECO (0 violations) extracted setup -207.1 ps, hold -13.1 ps | R20 |
| top, sign-off (R20's final top) | SIGNOFF PASS | FAIL: 20 groups pass; setup -206.2 ps (one path, the ECO's net9619 round a bank on M2 and M3), hold -15.0 to -18.5 ps (axi_clken_q), slew up to 752 ps, VSS drop 6.88%, LVS and 81 DRC rules on the misplaced banks, 22 shorts from the grid's M6 straps, M6 LEF differences, structure lists; scan shift passes on all 35 chains | R21 |
| top, trial with R21's flow on R20's views | 0 violations, timing met | global route +10.6 ps, hold -5.6 ps; detailed route 0 violations; after the ECO setup +21.7 ps (R20: -207.1 ps), hold -3.7 ps at axi_clken_q (outside make) | R21 |
| flat timing (R20's finals) | met | register to register: setup -105.8 ps (net9619) and -75.2 ps (in the switch), hold -16.5 ps at FF from the banks into the switch; port paths fail by up to 456 ps on budgets that count from another reference when flat | R21 |
| throughput, sustained workload | 3.6 G requests/s | 3.6004 G requests/s, 0 arbitration conflicts | bench, workload run |
| latency port to port, uncontended lock | within 11 cycles | 9 edges (bench checks it) | bench |
| bank utilization at start | 54% | 54.9% | R02 |
| switch utilization at start | 50% | 30.4% (row made 103.2 um tall, section 8.4 of the specification) | R08 |
| channels between partitions | at most 12 um | 11.47 and 11.73 um | R06 |
| outline | 1.2:1 | 339.528 x 282.940 um, 1.200, set at RTL freeze | R06 |
| SLVT share | at most 35% | bank 4.8%, switch 2.2%, top 3.4%, 3.6% of the block's 156,811 cells (final netlists) | R21 |
| global route overflow | 0 | bank 0; switch 0; top 0 after its tree (trials, was 827 after fifty rounds in R15) | R16, R17 |
| DRC, LVS | clean | bank clean (258 rules, no marker judged; sign-off leaves out 14 rules that stock blocks break too); switch: sign-off's DRC (62 of 308 windows) and LVS pass on its final GDS; top: 81 rules and LVS fail where the merge put three banks out of place | R16, R20, R21 |
| static IR drop | 3% a rail (2% partition, 1% top) | bank 1.43% VDD, 1.29% VSS; top VDD 0.65%, VSS 6.88% in the north strip | R16, R21 |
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
- coverage in CI

Open:
- the top's rebuild with the flow's fixes of R21: the ECO's incremental route on the level's
  layers (`flow/lib/eco.tcl`), the GDS merge with full paths and a check of each block's place
  (`flow/lib/gds.py`), the core grid's M6 straps kept off the partitions
  (`flow/dir_top/floorplan.tcl`), the AXI enable register's hold (`flow/dir_top/hold.tcl`,
  `flow/dir_top/cts.tcl`), port buffers as sign-off's structure and electrical checks expect;
  then its sign-off run again. Not yet looked at: the top's VSS drop (6.88%) in the north strip,
  and a LEF for each partition with the M6 shapes that the route stage adds (sign-off's macros
  check)
- the switch's ECO with the level's layers and a new route of every net after a stop on a pin
  without access (its first run was ended by the machine's memory, R21), its setup (-75.2 ps)
  and slew (8 pins), and one sign-off run in full on its final GDS
- flat timing: port budgets that hold in a flat session, and the 215 ps between the switch's
  registers' mean arrival and the banks' (R21)
- the bank's ECO route, which ends at 275 router violations that sign-off does not report
  (R16 to R21); which of them are real in its GDS has not been looked at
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
