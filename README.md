# Rosemary-DIR

Rosemary-DIR is the queued-lock directory of a shared-memory server hub. Four agents lock and
release 64-byte lines through it. Each line has one holder at a time, later lockers wait in a
per-line chain, and a release hands the line with its data to the head waiter or writes it back to
the home agent. The block has four address-interleaved bank partitions (one master, `dir_bank`,
placed four times, each with nine two-port register files), an agent switch partition
(`dir_switch`) and the top (`dir_top`), which also carries the home agent's 544-bit pass-through
bus in two stages on its own clock. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C.

![dir_top routed, banks north and south of the switch row](runs/dir_top_small.png)

The design is **not signed off**. The bank is SIGNOFF PASS on the current RTL and constraints
(run R32, flow of commit `8c236a8`, recorded at commit `935bbe8`; run R35 built it again from a
clean checkout of `729bf80` to the same final database and SIGNOFF PASS), and so is the ECO revision's
bank (run R33, patch stage of commit `47891a8`, recorded at commit `b21dacf`). The switch is
SIGNOFF PASS (run R36, at commit `8217bc8`: R35's routed database through the ECO and finish
stages of commit `2e96a83`). The top is not signed off, and every miss stands in `signoff/pending`. The RTL changed at commits `d2768a2`
(write-back stage of five beats, so that the write-back channel carries one beat a cycle) and
`3f853b7` (bvalid and rvalid fall with axi_rst_n); the bench figures come from the RTL at
`608f05c`. The switch's figures come from R36: a clean checkout of `729bf80` built to its route
on this machine (R35), then its ECO and finish stages with the flow of commit `2e96a83`. The top's sign-off figures come from R34 (signed off at
commit `f7879a6`) on R33's top, which R33 built on the R32 bank and R33's switch (flow of
commit `292ce25`); R34 built the top on R34's switch to its global route only. Flat timing comes from R25
(commit `dab6177`) on R23's databases, the switch-row attempts from R26 (the flow of `4134092`
with the attempts' changes), and the ECO revision's first pass from R28 (commit `c0c23f1`); its
bench on the revised RTL from R29 (commit `8a82b9b`). Timing is at SS with 5% OCV and the
uncertainties, on extracted parasitics. Every run is listed in `runs/index.rst`.

## Targets and results

The table gives each target with the latest measured result and the run that gave it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| bank, sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed in R35); setup +36.2 ps (SS), hold +5.7 ps (FF), 0 router violations (route ended at 0 after 7 iterations, with the band of 40% density along the pins); scan-enable slew within the limit; LVS, DRC, IR pass; 19,848 cells, 58.3% | R32, R35 |
| switch, sign-off | SIGNOFF PASS | **SIGNOFF PASS** (26 passed in R36): setup +11.5 ps (SS), hold +2.4 ps (FF), in both modes at SS, TT and FF; 0 pins over the 320 ps slew limit (worst 305.0 ps at SS); 0 router violations; LVS, DRC, IR, equivalence, gate simulation, mutants and the constraint audit pass; 61,748 cells, 40.5%, SLVT 4.5%; 61.7 mW. The same checkout with the flow of `729bf80` gave +1.0 ps at SS on this machine and -54.0 ps on two other machines | R36 |
| top, sign-off | SIGNOFF PASS | not signed off: FAIL on clocks (18 clock pins at 62.9 ps of slew at TT against 60; `axi_clken_q` 62.1 ps from the mean against 55.6); setup -8.0 ps at SS (`axi_clken_q`, 1 endpoint), hold -9.4 ps at SS (4 endpoints from the switch's write-back ports); levels and die area open; LVS, DRC, IR, equivalence, gate simulation, SDC and constraints pass; 305.9 mW. Built on R33's switch; the clock fixes are in the flow, not yet built | R34 |
| flat timing | met | func setup -90.1 ps (SS, in the switch), func hold -13.1 ps (FF) and shift hold -10.4 ps (FF) from the banks into the switch; `axi_clken_q` +9.1 ps (shift, SS) | R25 |
| ECO revision of the bank | signed off, at most 150 cells added and 300 moved | **SIGNOFF PASS** (29 items) on the R32 bank: 21 cells added, 4 removed, 0 moved, 0 router violations, setup +30.5 ps (SS), hold +5.6 ps (FF); equivalence, RTL comparison and gate simulation (24 of 24) pass | R33 |
| throughput, sustained workload | 3.6 G requests/s | 3.6004 G requests/s in both revisions (RTL of `608f05c`) | bench, R31 |
| latency, uncontended lock | within 11 cycles port to port | 9 cycles | bench |
| bank utilization at start | 54% | 54.9% | R02 |
| switch utilization at start | 50% | 30.4%; three attempts at 50% overflowed (best 35,378) | R08, R26 |
| die area | at most 71,500 um2 | 96,719 um2 (340.680 x 283.900 um) | R33, R34 |
| outline | 1.2:1 | 1.200 | R06 |
| channels between partitions | at most 12 um | 11.73 and 11.86 um | R33 |
| SLVT share | at most 35% | 3.6% of the block's cells | R23 |
| static IR drop | 3% a rail (2% partition, 1% top) | bank 1.43%, switch 0.61%, top 0.86%; whole path 2.29% | R23 |
| DRC, LVS | clean | pass at every level | R23 |
| mutants caught | 85%, 70% of control | bank and top 29 of 30, switch 30 of 30; both survivors shown to change no port | R24 |
| coverage | 90% lines and branches | passes at every level | CI |

The bank's power (72.03 mW on the workload) and the top's (305.9 mW, R34) count the register files
twice. The locked limits give each register file the specification's power (2 mW and 1.5 mW,
`power.macro_mw`), and `signoff` adds that to the internal power that the platform's Liberty
view already gives the register files (60.97 mW of macro power in the bank). The sum is made by
the command from the locked setting and the platform's view; the project sets neither figure. The power figures and the IR drops rest on it and are estimates.

## Status

Closed:
- specification, interface, review table and integration notes in `doc/`; Murphi models of the
  messages and the bank pipeline, with every counterexample a bench case
- the RTL at full size, frozen, with a self-checking testbench compared cycle by cycle with the
  reference model; coverage and mutants in CI, and both surviving mutants proved to change no
  port (`make mutant-proofs`)
- the Tcl flow to GDS at every level, with scan, power grid, clock trees and a scripted ECO stage
- the bank: SIGNOFF PASS on the current RTL and constraints (R32), with 0 router violations;
  its scan-enable slew is repaired at global route with scan_en free, and a band of 40% density
  along its pins keeps room for the port buffers (R31's route had ended at 210 violations there);
  the top's clocks, electrical checks, structure and IR signed off (R23)
- the ECO stage passes a routed database through only when the route left no violation (R32)
- the ECO stage's stop on a pin without access point (DRT-1231), found to come from wire cut
  points on flop pins and fixed in the flow (R27)
- the ECO revision's rule, reference model, bench (`make eco-bench`), and the physical ECO's stages with their cell count (`scripts/eco_count`)
- the write-back channel at one beat a cycle while lines wait (stage of five beats, record of three
  lines; bench case `writeback_rate`), and bvalid and rvalid low from the moment axi_rst_n falls
  (bench cases `reset_with_responses_waiting`); both cases fail on the RTL before their repair (R31)
- the ECO revision's [frozen] exceptions: `make dir_bank_eco-frozen` checks them against the patch
  report of the database to be signed off, and `dir_bank_eco-finish` and `make signoff` stop on a
  difference
- the ECO stage's threshold swaps in place (`flow/lib/vt_swap.tcl`): after the route, cells on
  the paths short of a level's margin take a faster threshold of the same size and pin shapes,
  so no wire changes; on the switch one round of 2,750 swaps took setup from -65.4 to +10.7 ps
  with hold unchanged (R34), and on R35's clean build one round of 4,615 from -76.8 to +10.2 ps.
  A round that takes hold below its floor gives back only the swaps on the failing hold paths
  (commit `2c091a6`; no round has lost hold yet, so that part has not run on a level), and
  likewise the swaps on a net that a round takes over the slew limit (commit `2e96a83`; no round
  has done so yet)
- the ECO stage holds slew to the routed database's (`flow/lib/slew_guard.tcl`, commit
  `2e96a83`): the pins over the limit on the routed database's extracted wires, with scan_en
  free, are the baseline; their nets are repaired first with the wire's resistance scaled to what
  the router drew (on R35's switch 16 pins on 8 nets, up to 691.5 ps, whose extracted wires had
  1.3 to 4.2 times the resistance of the repair's own tree, most of them round the row's crowded
  middle: 9 buffers);
  after the route, pins taken over the limit or further over it are repaired and routed again
  (the switch's route left none, so those rounds have not run on a level);
  and the stage stops if one is left at its end. The switch's stage ended with no pin over the
  limit and sign-off's worst at 305.0 ps (R36). The stage of commit `7415a29` with this closing
  check added runs with `scripts/slew_guard_old_stage/run` (outside CI), on a copy of a routed
  database
- the switch: SIGNOFF PASS (R36), on R35's routed database (clean checkout of `729bf80`) with the
  ECO and finish stages of commit `2e96a83`
- the switch's constraint audit (sdc, exceptions, clocks, constrained): with `patience = 8` it
  passes within the switch's whole sign-off run (R35, 70 minutes); R33's runs had stopped at the
  60-minute default
- the ECO and finish stages read the SDC again after the extracted parasitics
  (`flow/lib/reread_sdc.tcl`, commit `2c091a6`), so that the ports' budgets count from the
  register that sign-off chooses on the routed wires: on R35's switch the register chosen on the
  placement estimate had put `wb_link_up` at +10.7 ps where sign-off read +1.0 ps; with the fix
  the stage's +10.2 ps stands at +10.0 ps in sign-off
- the ECO revision's bank: SIGNOFF PASS (R33). Its patch stage takes an endpoint as unchanged, or
  a database net for a net of the new netlist, only where Yosys proves the two functions equal
  (`flow/eco/prove.tcl`): R32's patch, chosen by simulated signatures alone, had closed a
  combinational loop and missed a changed register (`u_lookup.w_first_waiter`)

Open:
- every level's layout on the current RTL: the bank and the switch are signed off (R35, R36);
  the top was built on R33's switch and signed off there (R34: FAIL on clocks; open on slack,
  levels and die area). The top on R36's switch, flat timing and the ECO revision's top's
  sign-off remain
- a build of the switch does not repeat from one machine to another: a clean checkout of
  `729bf80` gave setup +1.0 ps at SS on this machine (R35) and -54.0 ps on two other machines
  (`u_ingress0.data_count_q[0]` to `bk1_req_data[20]`, 14 endpoints); the cause is not traced, and
  the fixes of `2c091a6` and `2e96a83` have not been built on another machine
- the switch at 50% and the die's area goal: at least 2,604 wires cross the switch row's centre
  line against 3,030 usable tracks in a 62.9 um row (specification, section 8.4; run R26)
- the top: the AXI enable register `axi_clken_q` misses setup at SS by 8.0 ps (R34 sign-off of
  R33's top). The window that fails is the slow corner's own: setup and hold there add up to
  -12.7 ps, because the register's clock path and its input's reference register's are each about
  600 ps long, 80.6 and 76.1 ps apart between early and late, with no common-path credit (R23's,
  about 480 ps, left +15 ps). No swap of the register's master or chain opens it; it needs
  shorter clock paths to the top's registers, which the partitions' insertion delays set
- the top: hold -9.4 ps at SS on four paths from the switch's write-back ports into the write-back
  stage (R34). The miss was there before the ECO stage, whose hold repair, replayed alone on the
  same database, fixes it (+5.1 ps); why the stage's final database lacks that repair is not
  traced
- the top's clocks: a leaf behind a delay chain now gets a leaf buffer (commit `0ff858b`), built
  only to the global route (R34); `axi_clken_q` stands about 60 ps before the mean arrival against
  sign-off's 55.6 ps, and a bound on it in the chain's threshold swaps did not hold in the stages
  and was taken out (commit `990ce77`)
- clock skew between the levels: the banks' registers were clocked about 190 ps before the
  switch's at SS (R25), which the 50 ps of the budgets does not cover; the top's tree now delays
  each partition's clock pin on its own to the latest partition's register arrival (commit
  `5e0a4b6`, specification, section 8.6). Built in R33 and R34: at R34's tree stage the
  partitions' registers stand between 641.9 and 664.3 ps at SS (estimates); flat timing has not
  been run on such a build
- the hold side of the partition budgets (specification, section 10.3) is in the partitions'
  constraints since commit `77a9dee`. R30 built both partitions with it to final databases: the
  switch's input delay cells now stand at their flops (R29's stood at the ports, where the
  global-route repair split their wires and hold repair added buffer chains), and its route
  reached 0 violations; the bank's failed sign-off there on scan-enable slew, which R32 mended
  (its global-route stage had repaired slew with scan_en held). The top was built on them in R33 and R34; flat timing has not
  been run on them
- repeatable builds: the switch's global-route stage repeats byte for byte from the same
  clock-tree database (R27), the bank's place and tree stages repeated byte for byte (R30), and
  the switch's ECO route of 217 nets, run twice from R32's routed database at ten threads, gave
  the same parasitics (R33, R34); no full detailed route has been run twice. In R35 a clean
  checkout repeated the bank's R32 final database and the switch's place and tree stages (same
  figures), but the switch's global-route stage gave 657 slew repairs where R32's gave 703; a
  replay of that stage's first steps on this machine repeated R35's counts
- the ECO revision's top: its links and merged GDS were made on R33's top (`make dir_top_eco-finish`, R34); not signed off
- hand-off views of both revisions (`make handoff`, eco/top.mk, written but not yet run) and
  release 1.0

## Use

The project needs the machine's tools: `signoff` (the sign-off command), Verilator, Yosys with
read_slang, OpenROAD and OpenSTA, KLayout, Icarus Verilog, SymbiYosys with Yices, the ASAP7
platform under `$FLOW_HOME`, and rumur (Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level; the bank through global placement with its checks; floorplan and scan targets; sign-off's early run at every level; the own checks' self-tests |
| `make dir_bank-finish` | one level to GDS, stage by stage (likewise `dir_switch`, `dir_top`); a stage is redone only when its inputs' content changes |
| `make eco-bench` | the ECO revision's RTL and bench from the patches in `eco/`, every bench run on it |
| `make dir_bank_eco-finish` | the scripted functional ECO on the bank's routed database |
| `make dir_top_eco-finish` | the top's ECO revision: the base top with the ECO bank's GDS and views |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and SDC of both revisions in `build/handoff` |
| `make eco-count-selftest` | the ECO cell count's rejection of a database past the limits |
| `make dir_bank_eco-frozen` | the ECO revision's [frozen] exceptions checked against its patch report |
| `make check-all` | four-state simulation, scan shift, flat timing, SLVT share and IR split |
| `make model`, `make mutant-proofs` | the Murphi models, and the proofs of the two surviving mutants (outside CI) |
| `scripts/slew_guard_old_stage/run` | the ECO stage of commit `7415a29`, with the closing slew check of `flow/lib/slew_guard.tcl` added, on a copy of a level's routed database; exits 0 only when that stage stops on the check (outside CI; the switch's takes about 50 minutes and 35 GB) |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then `signoff run` and the own checks |

`build/` holds every output and is never committed.
