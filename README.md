# Rosemary-DIR

Rosemary-DIR is the queued-lock directory of a shared-memory server hub. Four agents lock and
release 64-byte lines through it. Each line has one holder at a time, later lockers wait in a
per-line chain, and a release hands the line with its data to the head waiter or writes it back to
the home agent. The block has four address-interleaved bank partitions (one master, `dir_bank`,
placed four times, each with nine two-port register files), an agent switch partition
(`dir_switch`) and the top (`dir_top`), which also carries the home agent's 544-bit pass-through
bus in two stages on its own clock. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C.

![dir_top placed, with the four banks and the switch](runs/dir_top_place_centred.png)

The design is **not signed off**. The bank passes every sign-off check (SIGNOFF PASS). The
switch is now routed in detail: with soft bands along its bank-facing edges and a hold repair
of its own, its densest 10 um bin fell from 79% to 59% of cells, and the route stage ended with
2 violations (M3 spacing at its core_clk pin) after 1 h 10 min, where it had been stopped at
16,303 (R17). Its ECO stage did not finish (its detailed route stopped three times on pins
without access and then stalled at 6,410 violations), so the switch has no GDS or sign-off run
yet. In trials, the top meets timing
at its global-route stage and routes with 0 violations on the switch's global-route views, and
a repeater on each pass-through wire cut its slew misses from 264 to 42 (R17). The RTL is
frozen, and the outline is set (section 8.1 of the specification).

## Targets and results

The figures come from the runs named in the last column, listed in `runs/index.rst`. The bank's
come from the flow of commit `9f293f7` (its stages up to the global route unchanged since
`bb616fc`; its ECO stage, run again with the script of commit `af8bf08`, wrote the same
database) on the RTL of commit `689efc1` (frozen); the switch's R17 figures from the flow of
commit `f3d692d` up to its detailed route, and its earlier ones from the flows of `bb616fc` to
`9f293f7` (R15, R16); the top's from trial runs with the flows of commits `0d2b73d` to
`debc06b` (R15), `614e599` and `6e73065` (R16) and `423d63f` (R17). Timing is at SS with 5%
OCV and the uncertainties.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core clock, loop at stage D | 900 MHz (1.111 ns) | bank +41.4 ps setup (SS), +6.0 ps hold (FF), sign-off on the routed bank | R16 |
| switch, placed | 1.111 ns | -3.9 ps WNS, -9.1 ps TNS (was -82.6 ps) | R08 |
| switch, after its clock tree | 1.111 ns | +5.6 ps WNS, 0 TNS, hold +10.0 ps (estimated wires; was -23.7 ps, -0.27 ns in R12) | R15 |
| switch, global route | 0 overflow, timing met | +10.0 ps, TNS 0, hold +10.0 ps after the repair; 1,278 hold cells (3,595 in the edge trial), densest 10 um bin 59% (79% in R16) | R17 |
| switch, detailed route | 0 violations | 2 (M3 spacing between core_clk and two status pins on the south edge), 1 h 10 min at ten threads; extracted -101.3 ps setup, +1.5 ps hold before the ECO (R16: 16,303 after three iterations, stopped) | R17 |
| top, after its tree (trial) | 1.111 ns | +4.6 ps WNS, 0 TNS, hold +4.9 ps (first pass-through stage on its own clock branch; R11 switch views); -9.8 ps, hold -5.5 ps on the switch's global-route views | R16 |
| top, global and detailed route (trial) | 0 overflow, 0 violations | +11.4 ps, hold -2.2 ps at the global-route stage; 0 violations in 40 min; extracted -3.9 ps, hold -3.9 ps, 42 slew misses (264 in R16) before the ECO (switch's R17 global-route views) | R17 |
| throughput, sustained workload | 3.6 G requests/s | 3.6004 G requests/s, 0 arbitration conflicts | bench, workload run |
| latency port to port, uncontended lock | within 11 cycles | 9 edges (bench checks it) | bench |
| bank utilization at start | 54% | 54.9% | R02 |
| switch utilization at start | 50% | 30.4% (row made 103.2 um tall, section 8.4 of the specification) | R08 |
| channels between partitions | at most 12 um | 11.47 and 11.73 um | R06 |
| outline | 1.2:1 | 339.528 x 282.940 um, 1.200, set at RTL freeze | R06 |
| SLVT share | at most 35% | bank 4.8% (final), switch 1.7% (global route), top 4.3% (trial global route) | R16, R17 |
| global route overflow | 0 | bank 0; switch 0; top 0 after its tree (trials, was 827 after fifty rounds in R15) | R16, R17 |
| DRC, LVS | clean | bank clean (258 rules, no marker judged; sign-off leaves out 14 rules that stock blocks break too); switch routed with 2 router violations, no GDS yet; top not routed on routed views | R16, R17 |
| static IR drop | 3% a rail (2% partition, 1% top) | bank 1.43% VDD, 1.29% VSS | R16 |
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
- the switch's ECO, GDS and sign-off. Extracted after its detailed route, setup missed by
  101.3 ps (hold +1.5 ps); the ECO's repair met both on the extracted wires with 586 cells new
  or resized, but its detailed route stopped three times in pin access at scan pins beside
  new cells (DRT-1231), started again from its first iteration each time, and its fourth try
  stalled at 6,410 violations; it was stopped (R17). Next: the 509 slew misses, most of the
  ECO's cells, repaired at the global-route stage. The 2 router violations sit at the
  core_clk pin on the south edge, between it and two status pins. The clock gates' branches
  arrive up to 56 ps late on the router's wires against the tree stage's balance, which the
  hold cells pay for; the tree itself is not mended (R17)
- the top's tree, routing, GDS and sign-off on the routed partitions' views. In a trial on the
  switch's global-route views, its tree stage now puts a repeater on every pass-through wire
  and repairs the scan controls' slew, and the top routed with 0 violations in 40 minutes;
  extracted, 37 second-stage inputs still broke the slew limit by up to 115 ps before the ECO,
  whose repair shrank to 93 cells (565 in R16). The AXI clock-gate enable register's hold
  window (+5.8 ps at the fast corner in a trial); flat timing, the scan shift simulation and
  the IR split across the levels, which need every level's final netlist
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
