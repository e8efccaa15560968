=====================================================================
R21 The top's first full sign-off run, and the ECO's route
=====================================================================

The build folder held R20's databases, so nothing was rebuilt from the start. The figures of
sections 1 and 5 come from R20's final databases (flow of commit ``66a7c68``); the flow changes
of sections 2 to 4 were committed in this session, and apart from the bank's ECO stage
(section 3) no level has yet been built with them.

1 The top's ECO: -207.1 ps traced
=================================

``report_checks`` on the top's ECO database with its extracted wires (``eco_after.spef``)
gives one failing path, ``axi_araddr[3]`` to ``axi_rdata[7]`` (axi_clk), -207.1 ps, of which
248.3 ps is the wire from ``wire9620/Y`` to ``_11238_/A2`` (50.5 fF, slew 745.9 ps). The
repeater ``wire9620`` is new: the ECO's slew repair put it 30 um from its driver on a net that
had run 146 um south from ``place1126`` to ``_11238_``. Its output net ``net9619`` has 14
guides, all on M1 to M3, and its route follows them round the bank on M2 and M3 (east along
y = 197 um to x = 307 um, south to y = 92 um, west to x = 202 um; about 345 um), where the
global-route stage had routed the same connection on M4 to M7 (18 guides, M7 across the bank).

The cause: ``flow/lib/eco.tcl`` never read ``flow/lib/layers.tcl``, so its incremental global
route ran with the router's default layers and capacities, not the level's. The unchanged
nets keep their stored guides (``net5588`` and ``_03824_`` have the same guides before and after
the ECO), so only the nets that the ECO routes again are affected. The same stage had shown
this on the switch before (R18: ``net13555`` from 164 um and 97 vias to 244 um and 248 vias).

The ECO stage now reads the level's layers by default (level option ``eco_route_layers``).

2 The ECO's route after a pin without access
============================================

With the level's layers, the bank's ECO (one slew buffer, 93 nets routed again) stopped on
DRT-1231 at ``u_queue.done_entries[3][31]`` SE as before. The trials:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Trial (bank, ECO stage)
     - Route ends at
     - Notes
   * - level's layers, retries within 2 and 4 um
     - 275 violations
     - unchanged for 60 iterations; after: setup +41.4 ps, hold +6.0 ps
   * - level's layers, every wire taken off after the stop
     - 164 violations
     - from the sixth iteration on, 0 s an iteration; shorts between buffer nets on M2 and M3
       at x 30 to 55 um, y 0 to 20 um; after: setup +40.2 ps, hold +4.9 ps
   * - level's layers, only the changed cell's 2 nets, every wire taken off after the stop
       (outside make, two threads)
     - 9 violations
     - 6 shorts and 3 spacing, two of them ``clknet_0_core_clk`` against VDD on M1 and M2;
       after: setup +40.2 ps, hold +4.9 ps
   * - router's default layers, retries within 2 and 4 um, through make
     - 275 violations
     - the database of R16 to R20 again (SHA-256 ``13c7a1e8...``), which passed sign-off

The last row corrects the records of R16 to R20, which gave this stage's slack but not the
count that its route ended at: the bank's ECO database that passed sign-off (routing, drc and
lvs among its checks) ends its route at 275 router violations (112 shorts, 108 end-of-line
keep-outs, 32 metal spacing, 14 end-of-line spacing, 4 cut spacing tables, 3 cut shorts and 2
rechecks; 166 on M2, 96 on M3, the rest on M1, M4, V2 and V3), which sign-off's checks did not
report. Which of them are real in the
GDS has not been looked at.

The ECO stage now takes every wire off once the router stops on a pin (the guides stay),
unless the level names the reaches of local retries (``eco_retry_reach``). The bank names
``{2.0 4.0 8.0}`` and ``eco_route_layers 0``, which keeps the database that passed sign-off.

The switch's ECO stage was started with the level's layers and the new procedure. Its route
stopped on DRT-1231 at ``u_bank_response1.entries[188]`` SE as in R20, and its route of every
net stood at 50,718 violations after the first iteration (the route stage: 45,763). The run was
then ended by the machine's memory: the two bank trials outside make (8 GB each) beside its
33 GB left none. It has not been run again.

3 The top's hold at the AXI enable register
===========================================

On the top's extracted route ``axi_clken_q`` misses hold by 13.9 ps at the slow corner with
31.0 ps of setup, and the hold repair inserts nothing. Its input budget (900 ps, minimum 0)
counts from a reference register that shares only the root buffer with it, so the derates on
about 440 ps of clock at both ends leave a window of 17 ps between the two checks. Trials on
the routed database (``insert_buffer`` ahead of the D pin, taken out again by odb):

.. code-block:: text

   BUFx2_ASAP7_75t_L  hold -13.9 -> -2.8 ps, setup 31.0 -> 11.7 ps
   BUFx2_ASAP7_75t_R  hold -13.9 -> -0.9 ps, setup 31.0 -> 4.7 ps
   BUFx3_ASAP7_75t_R  hold -13.9 -> -1.6 ps, setup 31.0 -> 6.8 ps

A first trial removed the buffer with ``remove_buffers`` under a name that did not match
(``insert_buffer`` appends a number), and that stripped all 9,115 buffers of the design, as
the command does for an unmatched name; the committed procedure (``mend_hold`` in
``flow/dir_top/hold.tcl``) takes a trial buffer out by odb. A buffer moves setup about twice
what it gives hold; an earlier clock moves them one for one. The register's leaf is therefore
aimed 55 ps early (was 30), one delay buffer less, which should leave about 7 ps of setup and
12 ps of hold on R20's wires; ``mend_hold`` takes what is left. Sign-off's port-skew check does
not count this register (its core_clk port registers were within 18.6 ps of their mean with
this one 44.5 ps early). Neither change has been built yet.

4 The top's grid over the partitions
====================================

Sign-off's routing check on R20's final top found 22 shorts, VDD to the partitions' M6
obstructions. The top's core grid has M6 straps at 2.7 um pitch, and the partitions' abstracts
leave out their top layer (M6) so that the global router keeps M7 open over them; the grid
builder therefore saw M6 as free over the partitions and ran its straps across them: 118 VDD
and 93 VSS M6 shapes over the partitions, over their own M6 wires and straps. The top's
floorplan script now makes an M6 obstruction over each partition before the grid is built, and
``flow/lib/pdn.tcl`` takes it off afterwards. The top's floorplan stage, run outside make on
R20's views:

.. code-block:: text

   R20 floorplan   VDD: 49535 shapes, 118 M6 over partitions, 4602 vias over partitions
                   VSS: 49069 shapes,  93 M6 over partitions, 3978 vias over partitions
   with the fix    VDD: 46243 shapes,   0 M6 over partitions, 1170 vias over partitions
                   VSS: 46370 shapes,   0 M6 over partitions, 1170 vias over partitions
   obstructions left in the database: 0

The 1,170 vias a net are the macro grid's M6 to M7 connections onto the partitions' supply
pins (four banks of 13 straps and the switch's 19 under the M7 straps).

5 Sign-off on R20's final databases
===================================

``signoff run signoff/dir_top.toml -j 8 --record`` on R20's final top and R20's partitions
(about 80 minutes, most of it DRC) ends

.. code-block:: text

   SIGNOFF FAIL dir_top (not signed off): 20 passed; failed: structure, macros, ir, drc, lvs,
   slack, electrical, levels; open: routing; not applicable: frozen, antenna, rebuilt, faults,
   record

Passed: lock, size, equiv, design, placement, crossings, grid, parasitics, corners, bench, rtl,
coverage, clocks (core_clk port registers within 18.6 ps of their mean at SS, 316 of them),
exceptions, constrained, sdc, gatesim, power (16.57 mW on the workload at TT), mutants, goals.
The misses, each traced to its cause where one was found:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Group
     - Miss
     - Cause and state
   * - slack
     - setup -206.2 ps at SS (func), one endpoint; hold -15.0 to -18.5 ps at ``axi_clken_q`` in
       every corner and mode
     - section 1 (net9619) and section 3; both changed in the flow, not built
   * - electrical
     - slew 752 ps at ``_11238_/A2`` (3 pins at SS, 1 at TT and FF); ``pt_in[543]`` meets logic
       with no port buffer
     - net9619; the pass-through's valid bit feeds the stage's reset gate, so it now keeps its
       buffer (``flow/dir_top/setup.tcl``)
   * - structure
     - ``axi_bresp[0]`` and ``axi_rresp[0]`` constant and not listed; the 104 listed unread
       request header bits match no finding
     - the two are zero by the interface (OKAY or SLVERR) and are now listed; the header bits
       were read by port buffers ahead of the switch's unread pins, and now keep none
   * - routing (open)
     - 22 shorts, VDD to the partitions' M6 obstructions
     - section 4
   * - lvs
     - 7 cells differ: ``u_bank1``, ``u_bank2``, ``u_bank3`` not at their places, and ``dir_bank``
       not drawn as in its library; connections not traced
     - the GDS merge (``flow/lib/gds.py``) got the block LEFs by paths relative to the build
       folder, which the reader counts from the DEF's folder, so it made the blocks empty dummy
       macros (``Macro not found in LEF file: dir_bank - creating dummy macro``) and gave each
       mirrored or turned bank its origin at the DEF's location: ``u_bank3`` (S) spanned y =
       -59.7 to 10.4 um. The finish stage now gives every LEF and GDS in full, and the merge
       checks each block's place against the DEF and fails otherwise; on R20's DEF it fails
       with relative paths (three banks reported) and with full paths puts all five blocks in
       place. Whether the library difference goes with it is not known until the top is merged
       again
   * - drc
     - 81 rules, 238 of 1,190 windows run; the markers shown lie at x 33 to 172 um, y below
       10.4 um
     - where the misplaced banks overlap the top's own cells; not run on a merge with the
       blocks in place
   * - ir
     - VSS 6.88% (48.2 mV) at ``pt_stage1[41]`` (132.8, 277.6 um); VDD 0.65%
     - not looked at; the north strip's VSS
   * - macros
     - ``dir_bank`` 1 and ``dir_switch`` 1,400 differences from their LEFs, on M6
     - the route stage adds the partitions' M6 shapes to their masters
       (``flow/dir_top/blocks.tcl``); a LEF with them, named under ``[[macro]]``, is not made
   * - levels
     - no run of the partitions' own has judged their GDS
     - the switch's groups ran in parts (below), and the bank's GDS was written again by its
       finish stage after its last run

The switch's groups that R20's run had not reported, ``signoff run signoff/dir_switch.toml
--only clocks,drc,routing -j 4`` on its R20 database: routing and drc pass (62 of 308
windows; 35,470 markers in 13 rules that stock blocks break too, not judged), and clocks pass
but fail on the pending row ``dir_switch:clocks`` (nothing fails under it): port-register skew
43.3 ps against 55.6 ps, clock skew 83.5 ps, latency 377 ps, clock-pin slew 42.1 ps. The row
is removed. Its IR and power ran again in a run of their own, so that the IR split has the
switch's report (section 6).

The project's own checks on R20's final netlists:

- ``scripts/scan_shift_sim dir_top``: PASS, 32,342 flops on 35 chains (up to 1,088 flops), none
  outside a chain.
- ``scripts/slvt_share``: PASS; bank 4.8%, switch 2.2%, top 3.4%; 5,664 of the block's 156,811
  cells, 3.6%.
- ``scripts/flat_timing``: its first run failed on the tap cells, which have no Liberty model
  (``TAPCELL_ASAP7_75t_L ... Creating black box``), and then on 1,910 drivers without
  parasitics: 1,671 tree dummy loads (``clkload*``), 236 unused register-file read bits and 3
  switch leaf buffers, none with a load. The check now counts only logic cells as black boxes
  and only drivers with loads as unannotated; new self-test cases fail on an unknown cell and
  on a loaded net left out of a SPEF. The run then reads, at SS in the functional mode, setup
  -447.9 ps and hold -455.5 ps, both on port paths: in the flat session the input budgets count
  from another reference arrival (axi_clk inputs from 197 ps, their registers' clocks at 400 to
  460 ps), so these are not the design's. Register to register, read by hand in the same kind
  of session: setup -105.8 ps at SS (``u_bank0/sts_writebacks[7]`` to ``axi_rdata[7]``, through
  net9619) and -75.2 ps (inside the switch, as its sign-off), hold +17.5 ps at SS and -16.5 ps at
  FF (``u_bank1/rsp_data[49]`` to ``u_switch/u_bank_response1.in_data_q[49]``, and two more
  from the banks into the switch). The registers' mean clock arrivals at SS: top 372.7 ps, banks
  372.3 to 422.3 ps, switch 587.4 ps.

6 The bank again, and the IR split
==================================

``make dir_bank-finish`` with the bank's settings ``eco_route_layers 0`` and
``eco_retry_reach {2.0 4.0 8.0}``: its floorplan stage ran again for the changed grid script
and wrote the same database, so the chain went on at the ECO stage, which wrote R16 to R20's
database again (SHA-256 ``13c7a1e8...``: DRT-1231 twice, retries within 2 and 4 um, 275
violations, setup +41.4 ps, hold +6.0 ps); the finish stage with the new merge wrote the same
final database (``96d0c3ba...``). ``signoff run signoff/dir_bank.toml -j 4 --record`` then
ends ``SIGNOFF PASS dir_bank: 27 passed``, with the same figures as before.

``scripts/ir_split`` on the three levels' reports (the switch's IR from a run of its own on
its R20 database: VDD 0.579%, VSS 0.610%):

.. code-block:: text

   dir_top       6.885%  (over 1%)
   dir_bank      1.430%  (within 2%)
   dir_switch    0.610%  (within 2%)
   rail          8.314%  (over 3%) dir_top and dir_bank
   FAIL 2 of 4 items

7 The top with this session's flow, on R20's views
==================================================

The top's stages were run outside make in a folder of their own, at eight threads, on R20's
partition views with the flow of this session (grid, port buffers, the AXI enable register's
aim, ``mend_hold``, the ECO's layers). Floorplan to global route took 5 minutes: the pass-through
valid bit keeps its port buffer, the unread header bits go straight to the switch, and the tree
stage's delay chains brought the top's registers to 459.4 ps. Global route: setup +10.6 ps,
hold -5.6 ps (R20: +10.6 ps, -10.6 ps); ``mend_hold`` left ``axi_clken_q`` at -4.1 ps, since
each buffer cost more than its 12.3 ps of setup. Detailed route: 0 violations after eight
iterations (7,448, 1,110, 884, 99, 22, 7, 7, 0), 31 minutes.

ECO, on the extracted route: before, setup +22.5 ps, hold -4.6 ps (``axi_clken_q`` alone);
12 cells and 68 nets, its route 0 violations (372, 34, 29, 1, 1, 0); after, setup **+21.7 ps**
(R20's ECO: -207.1 ps) and hold -3.7 ps. ``mend_hold`` refused a BUFx2 of the low threshold
that gave hold +4.9 ps with 3.5 ps of setup, under its floor of 5 ps; it now takes the buffer
that leaves the larger of the two slacks' smaller one (on R20's route a BUFx2 of the regular
threshold: hold -0.9 ps, setup 4.7 ps), which this run did not have. The finish stage of this
trial stopped at first for want of the KLayout path that make gives it, and was run again: the
merge found every block at its DEF place (``u_bank0`` N, ``u_bank1`` FN, ``u_bank2`` FS,
``u_bank3`` S, ``u_switch`` N) and wrote the GDS. No sign-off run was made on this trial, whose
folder the sign-off configuration does not name.

8 Not finished
==============

- The switch's ECO with the level's layers and a new route of every net after the stop (ended
  by the machine's memory), and then its finish, views and a sign-off run in one piece.
- The top's build through make on the switch's new views, and its sign-off run with the merge,
  grid, ECO and port fixes; the VSS drop in the north strip; a LEF with the partitions' M6 shapes
  for sign-off's macros check.
- Flat timing with port budgets that hold in a flat session, and the spread of the levels' mean
  clock arrivals (switch 587 ps against 372 to 422 ps at SS).
- Which of the bank's 275 router violations are real in its GDS.
