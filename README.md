# Rosemary-DIR

Rosemary-DIR is the queued-lock directory of a shared-memory server hub. Four agents lock and
release 64-byte lines through it. Each line has one holder at a time, later lockers wait in a
per-line chain, and a release hands the line with its data to the head waiter or writes it back to
the home agent. The block has four address-interleaved bank partitions (one master, `dir_bank`,
placed four times, each with nine two-port register files), an agent switch partition
(`dir_switch`) and the top (`dir_top`), which also carries the home agent's 544-bit pass-through
bus in two stages on its own clock. It is built in ASAP7 for 900 MHz at SS, 0.63 V, 100 C.

![dir_top placed, with the four banks and the switch](runs/dir_top_place_centred.png)

The design is **not signed off**. The bank passes every sign-off check (SIGNOFF PASS). The switch
is not routed: after its global-route repair, about 8,800 hold cells, two thirds of them on its
input ports at the bank-facing edges, kept its second global route from converging; with delay
cells as those ports' buffers it now meets setup after its tree, takes half the hold cells, and
its second global route ends with 0 overflow, but misses setup by 401 ps on that route's wires,
so it has not gone to detailed routing (R15). The
top has run only in trials on earlier views of the switch (section "Status" below). The RTL is
frozen, and the outline is set (section 8.1 of the specification).

## Targets and results

The figures come from the runs named in the last column, listed in `runs/index.rst`. The bank's
come from the flow of commit `bb616fc` on the RTL of commit `689efc1` (frozen), rebuilt from
placement (the flows of `2733605` and `188c9ce` gave the same sign-off figures); the switch's
from the flow of commit `bb616fc` for its tree and global route, and of `0d2b73d` to `2733605`
for the earlier tree and second global routes of R15; the top's from trial runs with the flows of commits `0d2b73d` to
`debc06b` on the switch's tree-stage views. Timing is at SS with 5% OCV and the uncertainties.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core clock, loop at stage D | 900 MHz (1.111 ns) | bank +36.1 ps setup (SS), +5.4 ps hold (FF), sign-off on the routed bank | R15 |
| switch, placed | 1.111 ns | -3.9 ps WNS, -9.1 ps TNS (was -82.6 ps) | R08 |
| switch, after its clock tree | 1.111 ns | +5.6 ps WNS, 0 TNS, hold +10.0 ps (estimated wires; was -23.7 ps, -0.27 ns in R12) | R15 |
| switch, global route | 1.111 ns | +10.2 ps after setup repair on the router's wires, -126.8 ps after hold repair (the earlier tree: -105.4 ps, of which -39.7 ps with placement estimates, all of it behind hold cells); 0 overflow before the repair; on the second global route (the route stage's global route run alone) -401.4 ps, -88.7 ns, hold -42.5 ps | R15 |
| top, after its tree (trial) | 1.111 ns | +12.9 ps WNS, hold -6.1 ps at one register (first stage aimed 60 ps early) | R15 |
| throughput, sustained workload | 3.6 G requests/s | 3.6004 G requests/s, 0 arbitration conflicts | bench, workload run |
| latency port to port, uncontended lock | within 11 cycles | 9 edges (bench checks it) | bench |
| bank utilization at start | 54% | 54.9% | R02 |
| switch utilization at start | 50% | 30.4% (row made 103.2 um tall, section 8.4 of the specification) | R08 |
| channels between partitions | at most 12 um | 11.47 and 11.73 um | R06 |
| outline | 1.2:1 | 339.528 x 282.940 um, 1.200, set at RTL freeze | R06 |
| SLVT share | at most 35% | bank 4.8% (final), switch 1.7% (global route), top 2.3% (trial tree) | R15, R14 |
| global route overflow | 0 | bank 0; switch 0 in both global routes (the second after 28 rounds, with delay-cell port buffers); top 827 after its tree and fifty rounds (trial) | R15 |
| DRC, LVS | clean | bank clean (258 rules, no marker judged; sign-off leaves out 14 rules that stock blocks break too); switch and top not yet routed | R15 |
| static IR drop | 3% a rail (2% partition, 1% top) | bank 1.43% VDD, 1.29% VSS | R15 |
| gate-level bench | every run | bank 22 of 22 (synthesized and final netlists); bank scan shift passes on its final netlist | R15 |
| mutants caught | 85% and 70% | top 29/30, bank 29/30, switch 30/30; control 20, 20, 20 of 20 | R07, CI |
| coverage | 90% lines and branches | top 100% and 100%; passes at every level in CI | CI |
| cells (synthesis) | about 113,000 placed | 114,747 synthesized (bank 16,726, switch 39,039, top 8,804) | R01 |

The bank's power, 72.0 mW on the workload, counts its register files twice (their Liberty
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
- the bank rebuilt with this landing's flow (global route and repair, a fresh global and
  detailed route, the ECO), routed and streamed to GDS with SIGNOFF PASS, its figures recorded
  in `runs/signoff.csv`
- the switch's tree without the scan-enable chase and with a third of the hold buffers (R12),
  and its first global route with 0 overflow and setup repaired (R14)
- coverage in CI

Open:
- the switch's routing, ECO, GDS and sign-off: its second global route, on the netlist repaired
  at the first, did not converge with the earlier tree at 25% or 20% of each layer held back;
  the overflow sat at the bank-facing edges, among the hold cells of its input ports. The
  flow now makes those ports' buffers delay cells; with them the second global route ends with
  0 overflow, but setup misses by 401.4 ps and hold by 42.5 ps on its wires, so the repair at
  the first route does not carry to the second (R15)
- the top's tree, routing, GDS and sign-off on the routed partitions' views: in trials its
  global route after the tree still overflows in the north strip (827 after fifty rounds with
  the first stage aimed 60 ps early, R15); the AXI clock-gate enable register's hold at the
  fast corner (a window of a few ps under its 900 ps input budget); flat timing, the scan shift
  simulation and the IR split across the levels, which need every level's final netlist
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
| `make dir_bank-finish` | one level through synthesis, floorplan, placement, clock tree, global route with repair (`-grt`), a fresh global and detailed route (`-route`), the ECO stage on the routed database and GDS (likewise `dir_switch`, `dir_top`; each stage is redone only when its inputs' content changes; the switch's stages run at 10 threads, the rest at 4) |
| `make dir_top-congestion` | a placed level's global route with ten rounds of rerouting, and its pictures |
| `make model` | the Murphi models; `make model-faults` shows each check failing on a planted fault |
| `make check-all` | four-state simulation, scan shift, flat timing, SLVT share and IR split |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the own checks |

`build/` holds every output and is never committed.
