==================================
Rosemary-DIR integration notes
==================================

1 Block at the hub
==================

Rosemary-DIR is a hardened block of the hub, the queued-lock directory for its four agents. It sits
in the slot between the home agent and the I/O complex, in a 1.2:1 outline that is wider than tall,
339.528 um by 282.940 um, set at RTL freeze. Its behaviour at the ports is
specified in the `interface specification <interface.rst>`__ and its design in the
`specification <spec.rst>`__. These notes give what the hub team needs to place, connect, time
and power it.

2 Hand-off views
================

The block is handed over as the views listed below, for the base revision and for the ECO revision
alike. ``make handoff`` builds every level of both revisions and writes the views to
``build/handoff/base`` and ``build/handoff/eco`` (eco/top.mk), each folder with a SHA256SUMS file;
nothing built is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the final layout of dir_top with the four banks and the switch, fill included
   * - LEF
     - the abstract of dir_top: outline, signal pins with their layers and edges, supply pins on
       M7, every layer from M1 to M7 covered whole as obstruction
   * - Liberty
     - one timing model per corner (SS, TT and FF), each written in a session that loads only its
       own corner, on the partitions' views of that corner, from the functional SDC with every
       driving cell taken out (a clock port's driver would count into every arc)
   * - netlist
     - the final gate-level Verilog of dir_top and its partitions, scan included
   * - SPEF
     - the parasitics of each level extracted from its final layout, one file per level and corner;
       the platform has one set of extraction rules, so a level's three files are the same
   * - SDC
     - constraints/dir_top_func.sdc and constraints/dir_top_shift.sdc, the block's clocks,
       port budgets and case analysis by mode, and the partitions' own constraints beside them

The Liberty views include the clock insertion delay of the block's trees, so the hub balances
core_clk and fabric_clk to the block from them. Timing figures that rest on the register files'
typical-only models are estimates, and the macros carry a 10% derate in every view.

3 Pins and edges
================

Every signal pin is on the edge listed below. Pins on the west and east edges are on the horizontal
layers (M4, M6), and pins on the north and south edges on the vertical layers (M5, M7). The LEF
gives each pin's place.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Place
   * - west
     - agent ports 0 and 1 with their link_up
     - level with the switch row and its channels
   * - east
     - agent ports 2 and 3 with their link_up
     - level with the switch row and its channels
   * - north
     - pt_in, pt_rst_n, fabric_clk, scan ports
     - pt_in at the centre of the edge
   * - south
     - pt_out, write-back, AXI4-Lite with axi_clken, core_clk, core_rst_n, axi_rst_n
     - pt_out at the centre of the edge

The hub floorplan gives the memory-return bus no other path than across the block, and it crosses
the bank-to-switch channels inside the outline on M7.

The block uses M1 to M7. The hub may route over it on M8 and M9 only, and its supply straps on M8
and M9 may cross it; the abstract covers M1 to M7 whole.

4 Pass-through
==============

The home agent's 544-bit memory-return bus enters at pt_in and leaves at pt_out after exactly two
fabric_clk cycles, through two registers inside the outline. The bus has no flow control. Bit 543
is its valid bit, and the other bits pass unchanged whether the beat is valid or not. pt_rst_n is
synchronous to fabric_clk. It clears both valid bits on each edge at which it is low, so the beats
inside are dropped, and a beat driven in the first cycle after the reset passes. The hub sends no
valid beat while pt_rst_n is low. The pass-through touches no other logic, and its budget is
500 ps in and out.

5 Clocks
========

core_clk enters on the south edge at 900 MHz, and fabric_clk on the north edge at 1.0 GHz,
asynchronous to it. The block makes its own AXI clock by gating core_clk to every second cycle. The
hub must drive axi_clken high in the core cycle that begins at each of its AXI edges and low in the
others. The block registers it and gates the next core edge, which is then the hub's next AXI edge.
axi_clken is timed against core_clk with the AXI group's 900 ps, so the hub drives it from a
register close to the block's south edge. Static timing cannot see a wrong phase, so the hub's
own verification checks it too. The AXI4-Lite ports are timed on axi_clk with 900 ps in and out.
The agent and write-back ports have 500 ps in and out on core_clk, half the cycle on each side of
the hub's link.

6 Resets
========

The block has three resets, and each acts alone. core_rst_n and axi_rst_n are asserted
asynchronously and released inside the block on their own clocks, and pt_rst_n is synchronous to
fabric_clk. Their order of release is free. A core reset alone clears the directory and drops every
lock, and link_up rises 135 core cycles after the release, once the banks have cleared their
directories. An AXI reset alone returns the AXI slave to idle and keeps the registers, so the hub
resets its AXI master with it. No port accepts a transfer while the logic behind it is in reset,
and AXI accesses are held off while the core logic is in reset.

7 Agents and the home agent
===========================

Every agent and the home agent must follow the link_up rules of the interface specification,
section 3.5. When link_up falls, an agent zeroes its request credits, drops its locks, and empties
its grant buffer without returning credits for it. After link_up rises it returns exactly its grant
buffer depth, header and data separately, and the block returns four header and four data credits.
When wb_link_up falls, the home agent discards a line whose last beat it has not accepted.

An agent's grant buffer needs at least one header and two data entries. Four of each give full
rate only to an agent that frees its entries at once; one with a cycle of its own needs five data
entries (interface specification, section 3.4). The home agent may hold wb_ready low, but a bank whose next response is a write-back then
stops its responses behind it, so long stalls of the write-back channel slow every agent.

8 Power
=======

The hub feeds the block through the top's M7 supply pins. Static IR drop inside the block is held to
3% of the supply on each rail, shared as 1% for the top and 2% for each partition, since the drops
of the levels add. The hub's own drop up to the block's pins is outside that share. The analysis
assumes 2 mW for each 128x64 and 1.5 mW for each 64x64 register file, 64 mW for the 36 macros. The
power of the logic is taken from the sustained workload's activity on the final netlist, and the
figures, total and by kind, are recorded with the runs and in the README.

9 ECO revision
==============

The ECO revision adds one lock rule that awaits the hub software team's approval. A lock from the
holder of a HELD line then gets NACK with the new status SELF_DEADLOCK (5) instead of joining the
line's chain, and agents must accept that code. Only the bank changes, by at most 150 cells added and
300 moved. The outline, the pins, the macros, the clock tree and the top are the same in both
revisions, so the hub can exchange one revision's views for the other's without changing its
floorplan. Each revision is signed off on its own, and the README gives the status of both.
