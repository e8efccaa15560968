==========================
Rosemary-DIR specification
==========================

1 Design
========

Rosemary-DIR is the queued-lock directory of the shared-memory server hub. Four agents lock and
release 64-byte lines through it. The directory grants each line to one holder at a time, and a
lock that finds its line held waits in the line's chain of waiters, in the order of arrival. A
release carries the line in two 256-bit beats. The directory hands the line on with its grant to
the head waiter, or writes it back to the home agent when nobody waits, and no agent is granted
the line again before the home agent has accepted its last beat.

A request enters the agent switch at its agent's port and is steered to one of four
address-interleaved banks by a hash of its line address. The bank decides it in its lookup
pipeline, and the response returns through the switch's crossbar to the requester's grant port,
or to the home agent on the write-back channel. Configuration and status registers are read and
written over AXI4-Lite, on a clock divided from the core clock. The home agent's 544-bit
memory-return bus crosses the block in two pipeline stages on the fabric clock and touches nothing
else.

The block is built in ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C). It is delivered in two
revisions, the base and the ECO revision, which adds the self-deadlock rule of section 12. The
ports, the formats and every rule seen at the ports and registers are given in the
`interface specification <interface.rst>`__. The protocol models are described in
`protocol models <protocol_models.rst>`__.

1.1 Main figures
----------------

The main figures of the block are listed below. The sizes were estimates until RTL freeze, and
are now those of the frozen RTL (section 8.1).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Agents
     - 4, each with a request channel and a grant channel
   * - Banks
     - 4, interleaved by a hash of the line address
   * - Locked lines
     - 512 a bank (128 sets of 4 ways), 2,048 in all
   * - Waiter entries
     - 128 a bank
   * - Handoff buffer
     - 32 lines a bank
   * - Decision rate
     - one request a bank a cycle, 3.6 G requests/s
   * - Line forwarding
     - one line a bank every two cycles
   * - Uncontended lock
     - 9 cycles port to port (limit 11), 5 of them in the bank
   * - Clocks
     - core 900 MHz, AXI4-Lite 450 MHz divided from core, fabric 1.0 GHz
   * - Cells
     - 114,747 at synthesis, 64,569 of them unique (bank 16,726 four times, switch 39,039,
       top 8,804); the estimate was about 113,000 and 53,000
   * - Macros
     - 36 two-port register files
   * - Outline
     - 339.528 um by 282.940 um, 1.2:1, 0.0961 mm2 (set at RTL freeze, section 8.1); the estimate
       was 285 um by 238 um

2 Levels and units
==================

2.1 Levels
----------

The block has three levels, listed below. Their names are fixed, because the limits, the sign-off
configurations and the scripts use them.

.. list-table::
   :header-rows: 1
   :widths: 14 20 50 16

   * - Level
     - Instances
     - Contents
     - Planned cells (first synthesis)
   * - dir_bank
     - u_bank0 to u_bank3
     - request queue, lookup pipeline, waiter chains, handoff buffer, response engine, counters,
       nine SRAM macros
     - 20,000 (16,726)
   * - dir_switch
     - u_switch
     - four ingress units, address hash, four bank request arbiters, four response buffers,
       crossbar with five outputs, write-back record, link status, conflict counter
     - 21,000 (39,039)
   * - dir_top
     -
     - port buffers, write-back stage, AXI4-Lite slave, registers, pass-through, AXI clock gate,
       reset synchronizers
     - 12,000 of its own (8,804)

Four banks of 20,000 cells, the switch and the top's own cells give 113,000 placed cells, of which
53,000 are unique. These were estimates. The first synthesis (run R01) gave the counts in
parentheses, before scan, port buffers and repair. The switch is nearly twice its estimate, because
the credit loops across registered partition boundaries need response buffers of six flits and
ingress queues of four entries, about 16,100 flops of 322 and 312 bits, and the plan's estimate had
not counted them. The corrected total is about 115,000 synthesized cells, 64,600 of them unique.

The request queue depth of a bank, REQ_QUEUE_DEPTH, is the sizing parameter. The plan set it at 16
and allowed 8 to 24 after the first synthesis, so that a bank comes nearest 20,000 cells. A bank
synthesized to about 14,800 cells at 16 and 17,300 at 24, each entry adding about 310 cells, so the
depth is 24 and the bank estimate is corrected to about 17,000 cells before scan. It must stay at
least 5, the request credit loop of section 10.4. All sizes are constants of
rtl/dir_pkg.sv, and no instance overrides them.

2.2 Storage
-----------

Each bank holds the two-port (one read, one write) register files listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - Array
     - Macro
     - Count
     - Organization
   * - Directory
     - fakeregfile_128x64
     - 4
     - one way each, 128 sets, 512 lines
   * - Waiter array
     - fakeregfile_128x64
     - 1
     - 128 entries of next pointer, requester and tag
   * - Handoff buffer
     - fakeregfile_64x64
     - 4
     - side by side, 64 rows of 256 bits, two rows a line, 32 lines

The platform's Verilog for these macros has other ports than their LEF, so the project keeps its
own models (models/fakeregfile_128x64.v, models/fakeregfile_64x64.v) with the LEF's pins. A read
and a write of one address on one edge return the old word. Every macro sits behind a wrapper
(dir_sram_128x64, dir_sram_64x64). The macros have a typical Liberty view only, so their timing
carries a 10% derate at every corner, and every figure that rests on it is an estimate.

2.3 Fixed names
---------------

The floorplan, the constraints and the checks find these instances by name.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Object
   * - u_bank0 to u_bank3, u_switch
     - partitions in dir_top
   * - u_dir_way0 to u_dir_way3, u_waiter
     - directory ways and waiter array in dir_bank
   * - u_handoff0 to u_handoff3
     - handoff buffer slices in dir_bank
   * - u_axi_clock_gate
     - clock gate that makes axi_clk
   * - axi_clken_q
     - register of axi_clken on core_clk
   * - pt_stage1, pt_stage2
     - pass-through stages

3 Clocks and modes
==================

3.1 Clocks
----------

The block has the clocks listed below. Uncertainties apply in every mode and at every corner.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 16 24

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Logic
   * - core_clk
     - port, south edge
     - 1.111 ns
     - 30 / 8 ps
     - banks, switch, top core logic
   * - axi_clk
     - core_clk through u_axi_clock_gate, every second cycle
     - 2.222 ns
     - 60 / 8 ps
     - AXI4-Lite slave
   * - fabric_clk
     - port, north edge, asynchronous to core_clk
     - 1.000 ns
     - 30 / 8 ps
     - pass-through
   * - shift clocks
     - core_clk and fabric_clk in shift mode
     - 10 ns
     - 30 / 8 ps
     - every scan chain

fabric_clk and the core clocks share no path. The pass-through is fabric_clk's only logic, and
no scan chain mixes the two.

3.2 AXI clock
-------------

axi_clk is a generated clock on the output of u_axi_clock_gate, made of edges 1, 2 and 5 of
core_clk. It rises with every second rising edge of core_clk and is high for half a core period.
The hub's clock controller supplies the phase as axi_clken, which must be high in the core cycle
that begins at each of the hub's AXI edges. The register axi_clken_q samples it at the end of that
cycle and enables the gate, which then passes the core edge one cycle later. That edge is the
hub's next AXI edge, so the block's AXI edges are the hub's.

A wrong phase puts the block's AXI edges one core cycle after the hub's. An AXI input would then
keep 151 ps inside the block where timing reports 1,262 ps, and no timing report shows it.
The testbench's hub model therefore runs its AXI master on its own divided clock and checks that
the edges coincide.

The AXI domain is synchronous to core_clk, so paths between the two are timed and need no
synchronizer. The registers live in the core domain and take a write only on a core edge that is
also an AXI edge.

3.3 Modes
---------

The block has two modes, listed below with the values held by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - Mode
     - Clocks
     - Case analysis
     - Use
   * - func
     - core_clk, axi_clk, fabric_clk at their periods
     - scan_en = 0, scan_mode = 0
     - operation
   * - shift
     - core_clk and fabric_clk at 10 ns
     - scan_en = 1, scan_mode = 1
     - loading and unloading every chain

In shift mode scan_mode forces u_axi_clock_gate on, so the AXI registers shift on core_clk.

4 Resets
========

4.1 Reset synchronizers
-----------------------

core_rst_n and axi_rst_n are asserted asynchronously at their ports. Each passes a synchronizer
(dir_reset_sync) in its own domain, on core_clk and on axi_clk. Its first two flops clear at once
when the port falls and release on clock edges. Two plain flops follow, so that the logic sees the
assertion on a clock edge as well and the reset is an ordinary timed path into every register. The
fourth flop drives the partitions' core_rst_n and the top's logic. scan_mode holds the output
inactive, so that shift is never interrupted. The AXI slave's bvalid and rvalid are gated with the
second flop of the AXI synchronizer, so that both fall when axi_rst_n falls, as the AXI protocol
asks of a slave in reset, and stay low until the registers behind them have been reset.

The logic uses synchronous resets, because no ASAP7 scan flop has an asynchronous one, and only
control state is reset. The edges at which the logic enters and leaves reset, and the shortest
reset, are given in the interface specification, section 10.

Each partition registers its core_rst_n port once more, so that the reset tree starts inside the
partition. The bank takes all its logic from that register. The switch takes only its internal
state from it, and the registers that drive its ports take the port's reset directly, so that
link_up, the grant valids and the credits fall at the same edge as the top's logic. The switch's
internal state therefore runs one edge longer, and the header and data registers of its outputs,
which have no reset, still load what the crossbar selects then, with their valids low.

pt_rst_n has no synchronizer. It is synchronous to fabric_clk and clears the two pass-through valid
bits on the edge at which it is sampled low. A synchronizer would keep the first stage cleared for
two edges after the reset, and the bus, which has no flow control, would lose its first beat.

4.2 Reset of one domain alone
-----------------------------

A reset of one domain alone has the effects listed below. Nothing else changes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - core_rst_n
     - Every queue, credit counter, arbiter pointer, free list and counter of the banks, the
       switch and the top's write-back stage is cleared, together with CTRL and SCRATCH. Every
       request, response and line in the block is lost, and every lock is dropped. link_up falls
       on every port. After the release each bank writes every directory set free (128 cycles,
       four ways at once) and rebuilds its waiter free list, and link_up rises only when all four
       banks have finished. AXI accesses are held off while the core logic is in reset. The
       pass-through and the AXI slave are not touched.
   * - axi_rst_n
     - The AXI slave returns to idle and abandons an access in progress. bvalid and rvalid fall
       at once, and a waiting response is dropped. The registers, which live in the core domain,
       keep their values, and directory traffic continues.
   * - pt_rst_n
     - The two pass-through valid bits clear. The data bits and everything else keep running.

The SRAMs keep their contents through a reset and a scan shift, which is why the clear sweep is
needed. Gate-level runs start from random and all-ones memories to show it.

4.3 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The means are listed below, and
the interface specification gives their cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Held off by
   * - agent request channels
     - link_up is low, the switch ignores every flit, and no request credit is returned
   * - agent grant credits
     - ignored while link_up is low
   * - write-back
     - wb_valid is low until the stage has a beat, and the stage is empty after a core reset
   * - AXI4-Lite
     - awready, wready and arready are low while either the AXI slave or the core logic is in
       reset
   * - pass-through
     - a beat sampled while pt_rst_n is low loses its valid bit

5 Switch
========

5.1 Ingress
-----------

Each of the four ingress units registers its agent's request flits at the switch input and queues
them in a header FIFO and a data FIFO of INGRESS_DEPTH (4) entries each, counting the input
register. The depth is the agent's credit loop (section 10.4). The bank of a header is the hash of
its line address. A release header leaves only when both of its data flits are in the ingress, so
that a bank never forwards a line whose second beat has not arrived. The ingress sends one data
flit a cycle, so a release also waits in the cycle in which the previous release's flit 1
leaves. A header credit and a data credit are returned for each flit that leaves.

5.2 Bank request arbiters
-------------------------

Each bank has a round-robin arbiter over the four ingress units. It holds credits for the bank's
request queue and for its handoff lines, and grants a release only when the bank's data channel is
free, because the release's second flit follows its header in the next cycle. The winner's header
and first data flit are registered at the switch output, with the agent field set to the ingress
number.

5.3 Response crossbar
---------------------

Each bank's responses enter a buffer of RSP_BUFFER_DEPTH (6) flits, whose first entry is the
switch's input register, and the switch returns a response credit to the bank for each flit that
leaves it. The crossbar has five outputs, the four agent grant channels and the write-back
channel, and each output has its own round-robin arbiter over the banks. An arbiter holds its
output for the two flits of a line, so the flits of two lines never interleave on one port. The
agent grant outputs are registered in the switch and go straight to the ports.

5.4 Write-back path
-------------------

The write-back output sends a line's two beats in consecutive cycles to the top's write-back stage,
which holds WB_STAGE_DEPTH (5) beats and drives the write-back ports from its output register. The stage
returns a credit for each beat that the home agent accepts and a done pulse for each last beat. The
switch keeps the bank and line address of every line sent, in order, and on each done sends that
bank a write-back done, which enters the bank's pipeline as an internal request. Its record holds
(WB_STAGE_DEPTH + 1) / 2 = 3 lines, since a line whose beat 0 has returned its credit still holds
the credit of beat 1 and awaits its done.

5.5 Link status and conflict counter
------------------------------------

link_up is one register in the switch that drives all five link_up ports. It is low while the core
logic is in reset and until all four banks report that their clear sweep has ended. The conflict
counter counts the cycles in which any bank request arbiter or output arbiter had two or more
eligible candidates. It shows that the sustained workload of section 7.3 ran without arbitration
conflict.

6 Bank pipeline and loop
========================

6.1 Stages
----------

A bank takes one request a cycle, including back-to-back requests to the same line, and forwards
one line every two cycles. Its stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I
     - input registers from the switch, handoff line allocated for a release, release data written
       to the handoff buffer
   * - Q
     - request queue of REQ_QUEUE_DEPTH entries and done queue of DONE_QUEUE_DEPTH (4) entries,
       issue rule, set index of the issued request, directory read of all four ways
   * - D
     - read data of the four ways corrected by the two writes in flight, tag compare, entry
       select, action (lock, first waiter, append, forward, write-back, free or nack), waiter read
       issued for a pop
   * - W
     - directory write registered, waiter array written (append) or its read data used (pop),
       response formed
   * - F
     - response queue of RESP_QUEUE_DEPTH (8) entries and response engine, handoff reads of a line,
       one row a cycle
   * - O
     - response registers to the switch

An uncontended request is in I, Q, D and W in four consecutive cycles and on the response outputs
in the fifth, so it leaves the bank five cycles after it enters. A line adds two cycles in F. The
issue rule, the response engine and every other rule that decides a cycle at the ports are given
in the interface specification, section 6.

6.2 Storage formats
-------------------

A directory entry is one 64-bit word of one way, with the fields listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - state
     - FREE (0), HELD (1) or WB_PENDING (2)
   * - [36:2]
     - line tag
     - line address bits [41:9] and [1:0]
   * - [38:37]
     - holder
     - agent that holds the line
   * - [45:39]
     - head
     - waiter entry of the first waiter
   * - [52:46]
     - tail
     - empty entry that ends the chain
   * - [60:53]
     - count
     - number of waiters, 0 to 128
   * - [63:61]
     - zero
     -

A waiter entry holds the next entry in bits [6:0], the waiting agent in [8:7] and its tag in [16:9],
and its other bits are zero. A chain with waiters runs from the head through each waiter to the
tail, which is an allocated empty entry. The waiter array has one read and one write port, so an
append must be a single write. It writes the requester into the tail entry, with a freshly
allocated empty entry as its next, and that entry becomes the new tail. The first waiter of a line
therefore allocates two entries.

Handoff line h occupies rows 2h and 2h+1 of the four 64x64 slices, which together form a 256-bit
row. Row 2h holds the release's first data flit and row 2h+1 its second.

6.3 SRAM timing and bypasses
----------------------------

The directory is read at the end of Q and its data is used in D. The way that a decision changes is
written at the end of W, so the SRAM data of the next request misses the writes of the two
decisions before it. D therefore compares its set with the set of the write being formed in W and
with that of the registered write of the cycle before, and takes their entries in place of the
SRAM's. The write being formed in W may itself depend on the waiter array's read data of that
cycle, when it makes the head waiter the holder.

For a pop, D issues the waiter read at the end of its cycle with the head taken from the corrected
entry, and W uses the data. An append of the previous cycle is written on the same edge, and the
macro then returns the old word, so the waiter read has its own bypass from the registered waiter
write. Stages D and W never stall. When the response engine cannot take a response, responses wait
in the response queue, and Q issues bubbles rather than overfill it. The bypasses already handle
bubbles.

6.4 Stage D actions
-------------------

Stage D chooses one action for each request by the decision table of the interface specification,
section 5.1. The storage changes of each action are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Action
     - Directory entry
     - Waiter array and handoff buffer
   * - lock
     - lowest FREE way becomes HELD with the tag, holder = requester, count = 0
     - none
   * - first waiter
     - head = e1, tail = e2, count = 1
     - entries e1 and e2 allocated, entry e1 = {next e2, requester, tag}
   * - append
     - tail = e, count + 1
     - entry e allocated, the old tail entry = {next e, requester, tag}
   * - forward
     - holder = waiter's agent, head = waiter's next, count - 1
     - head entry read and freed, and the tail entry too when count was 1, handoff line read out
       to the waiter
   * - write-back
     - state WB_PENDING
     - handoff line read out to the home agent
   * - grant on done
     - as forward, and state HELD
     - as forward, without a handoff line
   * - free on done
     - state FREE
     - none
   * - nack
     - none
     - a release's handoff line freed

6.5 Closing the loop
--------------------

The decision in D must see the previous cycle's update of the same set. In one cycle D compares
against the two writes in flight, selects the entry, and chooses the action. To close this loop at
900 MHz the RTL registers in Q what can be computed a cycle early: the set match of the request in
Q against the requests in D and W, the decoded opcode, and the requester's compare fields. D then
only selects and compares. A pop does not change the tag, so the tag compare does not wait for the
waiter array's data, and that path runs beside the directory read within the same budget
(section 10.1). Any restructuring of the loop stays cycle-exact with the reference model.

6.6 Write-back pending
----------------------

A release with no waiter leaves its line in the directory as WB_PENDING until the home agent has
accepted its last beat. The write-back done from the switch then enters the pipeline ahead of the
request queue, and grants the head waiter without data or frees the way. A lock that finds the
line pending joins its chain. No agent is therefore granted a line before its earlier write-back
has reached the home agent.

6.7 Clear sweep
---------------

After every core reset the bank writes all 128 sets free, four ways at once, one set a cycle, and
rebuilds the waiter free list (entries 0 to 127) during the sweep. It then returns its
REQ_QUEUE_DEPTH request credits and HANDOFF_LINES handoff credits to the switch, one of each a
cycle, and reports ready.

7 Latency and throughput
========================

7.1 Latency
-----------

An uncontended lock crosses the block in the cycles listed below, counted from the edge at which
the switch's ingress register samples it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Place
   * - 1
     - switch ingress register
   * - 2
     - after hash and bank arbitration, switch output register to the bank
   * - 3 to 7
     - bank stages I, Q, D, W and O
   * - 8
     - switch response register
   * - 9
     - after output arbitration, agent grant register

The grant leaves on the ninth edge, within the eleven cycles allowed. The two spare cycles are
kept for pipeline stages that timing may still need. The latencies of the other responses are
given in the interface specification, section 6.1.

7.2 Throughput
--------------

The block decides four requests a cycle, 3.6 G requests/s at 900 MHz, only if every bank decides
one request in every cycle. At that rate the switch, the data channels and the handoff ports are
exactly at capacity. Half the requests are releases, so each agent's request data channel carries
one flit a cycle, each bank's handoff buffer writes one row and reads one row a cycle, and each
agent receives one granted line every two cycles. A slot lost to an arbitration conflict is never
made up. Random bank choice loses about a third of the slots to head-of-line blocking at the
ingress, since a 4 by 4 input-queued switch saturates near 0.655 of its capacity, about
2.4 G requests/s.

The write-back channel carries one beat a cycle, half a line a cycle for the whole block. The
four banks could release two lines a cycle, so the write-back channel absorbs a quarter of the
full release rate, and full rate is reached only when lines are handed on.

7.3 Sustained workload
----------------------

The sustained workload is therefore defined as a rotation with no arbitration conflict. In
two-cycle window k, port p sends a release and then a lock, both to bank (p + k) mod 4, and the
line released by agent p goes to agent p + 1 (mod 4) as head waiter. Each port sends one request a
cycle, each bank receives one port's pair in each window, and each bank's granted line goes to a
different agent. The chains are built in a warm-up phase before the measurement.

The testbench clears and enables the counters over AXI4-Lite at the start of a steady window and
disables them at its end. It prints FIGURE greq_per_s, the requests decided by the four banks in
the window (the sum of the banks' REQUESTS counters) divided by the window's length, in G
requests/s, and fails if CONFLICTS is not zero. The goal is at least 3.6. The same run gives the
activity for power. A random-traffic run prints FIGURE greq_random_per_s for information.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of 1.2:1, wider than tall, in the slot between the home agent and the
I/O complex. It is derived here from the areas at the starting utilizations. Utilization is the
standard-cell area over the core area left free by the macros and their halos. The first
paragraphs below give the estimate made before any layout; the outline set at RTL freeze follows
them.

A bank's nine macros stand in a row about 115 um by 36 um (section 8.3). The bank's 20,000 cells,
at about 0.175 um2 a cell (a scan flop is 0.36 um2, a two-input gate 0.06 to 0.09 um2), take about
3,500 um2, which at 54% needs 6,500 um2 beside and below the macro row. A bank 134.5 um wide then
needs 43 um below the macros, 79 um in all. Counted with the macros over the whole bank, as the
sign-off report counts it, the same bank is at about 55%.

The switch holds more flops for its cell count (ingress FIFOs and response buffers), so its mean
cell is larger, about 0.22 to 0.31 um2. Its 21,000 cells then take 4,600 to 6,500 um2, and at 50%
a row 275 um wide is 33 to 47 um tall. The estimate takes 41 um.

The rows of section 8.2 then add up to 238 um of height (5 + 79 + 12 + 41 + 12 + 79 + 10). At
1.2:1 the width is 285 um, which holds the two 5 um side strips, two banks of 134.5 um and a 6 um
gap between them. The aspect is 285 / 238 = 1.197.

**Outline at RTL freeze.** The RTL is frozen as it stands since commit 689efc1 (the switch's
bank hash folded ahead of its ingress register, called for by the switch's placed timing). From
then on an RTL change needs a reason from a report, a review or a failing test, named in its
commit. The outline now follows from the partitions' sizes at their utilizations, as the flow's
floorplan derives them (flow/dir_top/outline.tcl):

* bank: 134.5 um by 70.064 um, its logic at 54.9% of the free core at placement (target 54%);
* switch: 275.016 um by 103.154 um at 30.4% (target 50%): its width spans both banks and the gap
  between them, and its height is set by the agent wires that enter at its ends (section 8.4);
* rows: north strip 5 um, two bank rows of 70.064 um, the switch row, two channels at their limit
  of 12 um and the south strip of 10 um, 282.282 um in all.

At 1.2:1 that height asks for a width of 338.738 um. The switch's west edge is put on the
partitions' placement grid of 0.576 um (32.256 um from the die's edge), which makes the width
339.528 um, and the height is the width over 1.2, 282.940 um. The die is therefore 339.528 um by
282.940 um, 0.0961 mm2. The rows' origins are put on the same grid from the south, which leaves
the south strip at 10.368 um, the south channel at 11.728 um, the north channel at 11.470 um and
the north strip at 6.092 um. The side strips are 32.256 um wide, not 5 um: the aspect, not the
partitions, sets the width.

8.2 Rows
--------

The die is built in rows, listed below from north to south.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Row
     - Contents
     - Height
   * - north strip
     - pt_in pins, pass-through first stage, fabric_clk, pt_rst_n and scan pins
     - about 5 um
   * - bank row
     - u_bank0 (west, R0) and u_bank1 (east, MY), 6 um apart
     - about 79 um
   * - channel
     - bank to switch connections, crossed by the pass-through
     - at most 12 um
   * - switch row
     - u_switch across the width between the side strips
     - 103.2 um (planned 33 to 47 um, section 8.4)
   * - channel
     - switch to bank connections
     - at most 12 um
   * - bank row
     - u_bank2 (west, MX) and u_bank3 (east, R180)
     - about 79 um
   * - south strip
     - write-back stage, AXI4-Lite slave and registers, pass-through second stage, clock gate,
       reset synchronizers, core_clk and reset pins
     - about 10 um

West and east strips of about 5 um hold the agent port buffers. The pins of ports 0 and 1 lie on
the west edge and those of ports 2 and 3 on the east edge, level with the switch row and the two
channels, so that no agent wire runs north or south in a strip. The strips and channels hold the
top's own cells, about 12,000.

8.3 Bank
--------

Every signal pin of both register files is on one long edge (8.36 um by 33.6 um for the 128x64,
8.36 um by 28 um for the 64x64), on M4. The nine macros therefore stand upright along the master's
north edge in face-to-face pairs across pin channels of 8 to 10 um, with the channels opening onto
the logic below and room in them for hold buffers. Nine macros of 8.36 um and their channels make
a row about 115 um wide and 36 um tall. The directory ways and the waiter array stand nearest to
the lookup logic.

Every bank pin lies on the edge that is south in the master, in its inner half, on the vertical
layers M3 and M5. Mirrored as in section 8.2, all four banks' pins face the switch near the die's
vertical centre line, where the crossbar sits. The switch's pins take the same positions and
layers as the banks' pins, found by query from the bank's abstract, so every bank to switch wire
crosses its channel straight. A bank has about 820 signal pins, 128 of them status counters, on
67 um of edge, where M3 and M5 give about 3,260 tracks.

8.4 Agent buses
---------------

Each agent port has 681 signals (340 in, 341 out), so each half of the middle of the die carries
1,362 agent wires from the die edge to the crossbar. The pins of two ports stand on 65 um of edge
(the switch row and both channels), where M4 and M6 give 2,369 track positions, so they take 57%.

A switch row of 33 to 47 um has 687 to 979 M4 tracks and 515 to 734 M6 tracks. At its low end
the row cannot carry the 1,362 wires at all, and at any height they would take most of the tracks
that the switch's own logic needs. The first plan therefore split the buses, about 600 wires a side
through the switch's end and the other 762 through the two top-level channels into the switch's
north and south edges beside the crossbar.

The first global routes rejected that plan. The switch row overflowed at 50% (59,886) because about
3,000 crossbar and ingress wires cross its middle as well, and it was made 103.2 um tall (30.3%).
The top's channels overflowed where the grant bundles met the bank connections. A row of 103.2 um
has 2,150 M4 and 1,610 M6 tracks at each end, so all 1,362 agent wires of a side now enter the
switch at its end, requests in the outer quarter of each port's half and grants in the inner
quarter. The channels carry no agent wire, and each die pin stands level with its switch pin, on
the same layer. The switch's starting utilization is reported against its 50% target.

Two agents and two banks stand on each side of the die's vertical centre line, and every agent
reaches every bank, so part of the crossbar's traffic must cross the switch row's centre line
however its units are placed. The fewest wires cross when each bus crosses once: each agent's
request bus toward the two far banks, and each bank's response bus toward the two far agents, with
the write-back output west of the pass-through band. The table below counts them from the RTL's
widths (section 2.2 and rtl/dir_pkg.sv).

.. list-table::
   :header-rows: 1
   :widths: 52 16 12 20

   * - Bus across the centre line
     - Wires a copy
     - Copies
     - Wires
   * - agent request: two bank requests, release, opcode, tag, address, data, two grants back
     - 315
     - 4
     - 1,260
   * - bank response: two targets, line valid, fields, data, two selects back
     - 321
     - 4
     - 1,284
   * - write-back target and select of the two east banks
     - 2
     - 2
     - 4
   * - write-back done flags and address to the east banks
     - 44
     - 1
     - 44
   * - link status, state reset, scan enable, conflict flags
     - about 12
     - 1
     - 12
   * - total
     -
     -
     - 2,604

Moving a multiplexer does not change this count. A bank's request multiplexer split into a near and
a far half sends one bus across for each far pair of agents instead of one for each far agent, and
with two agents and two banks on each side both counts are equal. The same holds for each agent's
grant multiplexer. Where the grant multiplexers stand does change the lines a quarter of the row in
from each end. Beside the bank response units, each quarter line carries the two near agents'
grant and request buses (2 x 341 + 2 x 315 = 1,312 wires). At the agents' ends, it carries all four
banks' response buses and the two near requests (4 x 321 + 2 x 315 = 1,914).

The next table gives the horizontal tracks across the centre line. The global router keeps a
quarter of each layer in reserve (flow/lib/layers.tcl), and M2 also carries the cells' own pins and
short nets, so the crossing is compared with the usable tracks of all three layers and with those
of M4 and M6 alone.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 19 19

   * - Row
     - M2
     - M4
     - M6
     - Usable
     - Crossing share, all
     - Crossing share, M4 and M6
   * - 62.9 um (50.5%)
     - 1,747
     - 1,310
     - 983
     - 3,030
     - 86%
     - 151%
   * - 103.2 um (30.4%)
     - 2,865
     - 2,149
     - 1,612
     - 4,970
     - 52%
     - 92%

The 103.2 um row routes with the crossing at 92% of its usable M4 and M6 tracks, and the router
still takes crossbar nets far round their span (run R23). A row at 50% would have to give the
crossing 86% of every usable horizontal track at the centre line, M2 included, in the same place
as the bank request and response units' own nets. The top's two channels hold 437 M4 and M6 tracks
each (328 usable), so carrying 656 crossing wires through them would still leave 1,948 in the row,
64% of its usable tracks. The agent pins do not fit either: at 62.9 um each end has 2,293 M4 and M6
positions for its 1,362 agent pins, but the straps and the pin spacing leave too few contiguous
slots for the request and grant quarters, and the pin placer stops (PPL-0107).

Three attempts at 50% (run R26) confirmed the count. With the crossbar as one mass, the global
router left 92,644 overflow, almost all on M2, M4 and M6 over the middle third of the row. With
the units fenced by data flow, neither detailed placement nor global routing completed. With 512
crossing wires moved to the channels, 35,378 overflow remained. For the crossing to take the share
that the routed row gives it, the row must be about 104 um tall, so the switch keeps its 103.2 um
row and the die its outline of section 8.1.

8.5 Pass-through and write-back wires
-------------------------------------

The pass-through enters at the centre of the north edge and leaves at the centre of the south
edge, about 238 um later. It runs on M7 over the inner edges of the banks and the switch and
across both channels. A band of 70 um holds 1,094 M7 tracks, and the 544 wires use half of them,
which leaves the other half to the power straps. The wire adds about 40 ps, so it needs no
repeater, but each first-stage output needs a strong driver to keep its slew within the library's
limit.

The band is 544 times 0.128 um, 69.6 um, centred on the die. The switch's write-back pins stand on
its south edge in the 50 um west of the band, and its reset, configuration and status pins in the
25 um east of it, so that those wires run on M7 over the southern banks beside the band. Its scan
pins stand on its north edge west of the band. The pass-through pins drive and take the stage flops
directly, with no port buffer, because a buffer beside the fixed columns of flops would send every
wire sideways and back through the 6 um strip.

The partitions' abstracts cover M1 to M5 whole and leave out M6, whose shapes go to a file of
their own. The global router closes every layer above one that is filled in a routing cell, so any
M6 cover, whole or shape by shape where a strap fills a cell, would close M7 over the partitions to
the top's wires. The top's global route closes the partitions' M6 by a region adjustment instead,
and its detailed route adds their M6 shapes back as obstructions of the partition masters.

8.6 Layers and clock distribution
---------------------------------

Partitions route on M1 to M6 and the top on M1 to M7. core_clk enters on the south edge, and the
top's tree runs in the channels to the five partition clock pins and the top's registers. Each
partition builds its own tree, and the partitions' trees differ in depth: the switch's clock gates
and their balancing put its registers' mean about 390 ps after its clock pin at SS, and a bank's
about 150 ps after its pin. The planned arrival is therefore the deepest partition's, the switch's:
the top takes each partition's insertion delay from its slow timing view, puts a delay of its own
ahead of each partition's clock pin (flow/dir_top/cts.tcl), and brings every partition's register
mean and its own registers to the latest of them. One delay ahead of all five pins, as built up to
R23, balanced only the partitions' mean, and left the banks' registers about 190 ps before the
switch's in flat timing (R25). Clock skew between partitions is held within 50 ps, and the
partition port budgets (section 10.3) take that share on the setup side and on the hold side. fabric_clk
enters on the north edge, and its tree runs down the centre to both pass-through stages.

9 Power grid and IR drop
========================

9.1 Grid
--------

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6, and its macros
are joined to its grid. The top's M7 straps cross every partition and join their M6 pins, and the
hub feeds the block through the top's M7 pins.

9.2 IR drop
-----------

Static IR drop may be at most 3% of the supply on each rail along the whole path from the top's
pins to a cell. The drops of the levels add, so the limit is shared as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - At 0.63 V
   * - dir_top, pins to partition pins
     - 1%
     - 6.3 mV
   * - dir_bank, dir_switch
     - 2%
     - 12.6 mV
   * - whole path
     - 3%
     - 18.9 mV

The analysis assumes 2 mW for each 128x64 and 1.5 mW for each 64x64 macro, 16 mW a bank and
64 mW for the 36 macros. The logic's power comes from the sustained workload's activity, and its
figure is recorded with the runs.

10 Timing budgets
=================

10.1 Loop
---------

The loop at stage D is the critical path. Its budget at the slow corner is listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - SRAM clock to read data, 218 ps and the 10% derate (estimate)
     - 240
   * - bypass select, tag compare of four ways, hit and free-way select
     - 300
   * - action decode, next-entry and write data select
     - 250
   * - setup and setup uncertainty
     - 60
   * - skew, OCV and margin
     - 260
   * - period
     - 1,111

SLVT cells may be at most 35% of all cells, so SLVT is kept for the loop and the crossbar's
selects. Every timing run includes the scan flops, the clock gates, 5% OCV on cells and nets, the
10% macro derate and the uncertainties.

10.2 Top port budgets
---------------------

The top's ports have the budgets listed below, in the functional mode, counted from the mean clock
arrival at the port registers, with a BUFx4_ASAP7_75t_R driver and a 4 fF load. The last column is
what remains inside the block after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 38 14 24 24

   * - Ports
     - Clock
     - Input and output delay
     - Inside the block
   * - agent ports and their link_up
     - core_clk
     - 500 ps
     - 581 ps
   * - write-back and wb_link_up
     - core_clk
     - 500 ps
     - 581 ps
   * - AXI4-Lite
     - axi_clk
     - 900 ps
     - 1,262 ps
   * - axi_clken
     - core_clk
     - 900 ps
     - 181 ps
   * - pass-through and pt_rst_n
     - fabric_clk
     - 500 ps
     - 470 ps
   * - scan_in, scan_out
     - core_clk, fabric_clk
     - 500 ps
     - 581 ps, 470 ps

The agent and write-back ports are links at the hub's edge, so the hub and the block take half a
cycle each. axi_clken is in the AXI group and keeps its 900 ps against core_clk, so axi_clken_q
stands beside its pin in the south strip. In shift mode every port has 3.0 ns in and out at 10 ns.

The budget leaves axi_clken_q a narrow window at the slow corner, where its setup and its hold are
judged against the same reference register. Both clock paths are about 480 ps long and share only
the root, and no common path is credited to an input's reference pin, so the early and late
arrivals of the two registers differ by 127 ps in all. The window is worked out below from R23's
sign-off run at SS (R25).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period less the input delay
     - 211
   * - setup and hold uncertainty
     - -38
   * - setup and hold time of SDFHx1
     - -29
   * - slow and fast data path from the pin
     - -2
   * - early and late arrival, reference register and axi_clken_q
     - -127
   * - setup and hold slack together
     - 15

The register's lead over the mean arrival decides how the 15 ps are divided. Built of the tree's
low-threshold buffers, that lead shrank at the fast corner to less than hold needs there (R23's
+1.0 ps). Its own delay chain is therefore built of regular-threshold buffers, which shrink more
from SS to FF than the low-threshold tree,
and each stage of the flow swaps buffers of that chain between the two thresholds to centre the
window on its own wires. Sign-off's port-skew limit keeps the lead within 55.6 ps at every corner.

10.3 Partition port budgets
---------------------------

Every bank and switch port is registered inside its partition, on both sides of each connection.
A flat path between two partitions runs from a register in the sender to its pin (at most 250 ps,
clock to output included), across the channel and the routes inside both partitions (at most
350 ps) to the receiver's register, with up to 50 ps of clock skew between the partitions' trees.
Each partition port therefore has an input and output delay of 650 ps (250 + 350 + 50), with a
BUFx4_ASAP7_75t_R driver and a 10 fF load, against the mean clock arrival. Each side keeps
1,111 - 650 - 30 = 431 ps inside, more than its planned share, and flat timing across the three
levels judges the real path. In shift mode the partition ports have 3.0 ns at 10 ns.

The hold side takes the same 50 ps of skew. At the fast corner a registered partition output
changed at least 40 ps after its own partition's mean clock arrival (the switch's least; the
banks' was 52.6 ps, R23's sign-off runs at FF, hold uncertainty included). The channel is a wire of
at most 12 um, and its least delay is taken as 0. Each output towards the other partition
therefore keeps its data 30 ps after its own mean, a minimum output delay of -30 ps, and the
receiver, whose mean may come 50 ps after the sender's, sees the data change as early as
30 - 50 + 0 = -20 ps, its minimum input delay. The receiver owns the hold check and repairs it.
Ports that face the top keep 0, because the top times those paths through the partitions' timing
views. The minimum delays of each interface are listed below, the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Output, minimum
     - Input, minimum
     - Hold repaired by
   * - bank to switch (rsp_* to bk*_rsp_*)
     - -30 ps
     - -20 ps
     - switch
   * - switch to bank (bk*_req_* to req_*)
     - -30 ps
     - -20 ps
     - bank
   * - top to and from a partition (agent, write-back, configuration, status, reset, scan)
     - 0 ps
     - 0 ps
     - top, through the views

The partitions' constraints carry these minimum delays in both modes (constraints/dir_bank_func.sdc,
dir_bank_shift.sdc, dir_switch_func.sdc and dir_switch_shift.sdc), and their sign-off
configurations hold the SDC to them, from run R29 on; R23's partitions were built with 0.

The switch's core_rst_n is the exception. It comes from the top's last reset flop in the south
strip, with no partition logic ahead of the channel, and fans out to every credit and valid flop of
the row. It gets an input delay of 400 ps (clock to output 70 ps, the wire from the strip and its
buffers 280 ps, skew 50 ps), which leaves 681 ps for the fan-out inside. The banks register their
reset once more at the port and keep 650 ps.

10.4 Credit loops
-----------------

Every credit loop is sized from its round trip, counted from the cycle in which a credit is spent
to the first cycle in which it can be spent again. The loops are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 44

   * - Loop
     - Round trip
     - Depth
     - Reason
   * - agent request header and data (INGRESS_DEPTH)
     - 3 (lock), 4 (release and data)
     - 4
     - one header and one data flit a cycle a port in the sustained workload
   * - bank request queue (REQ_QUEUE_DEPTH)
     - 5
     - 24
     - 5 for full rate, the rest absorbs bubbles from Q
   * - handoff lines (HANDOFF_LINES)
     - 8 for a forwarded line
     - 32
     - 4 for one release every two cycles, the rest holds lines behind the write-back channel
   * - switch response buffer (RSP_BUFFER_DEPTH)
     - 4 a flit
     - 6
     - one line every two cycles
   * - top write-back stage (WB_STAGE_DEPTH)
     - 4 (beat 0), 5 (beat 1)
     - 5
     - one beat a cycle
   * - agent grant buffer
     - 3 (header and flit 0), 4 (flit 1), plus the agent's own delay
     - up to 31, at least 1 header and 2 data
     - set by the agent: 2 header and 4 data for one line every two cycles, 5 data with a cycle of
       the agent's own

The request loop of an agent runs through the ingress register, a cycle in which the header leaves,
the registered credit and the agent's sampling edge. A release waits one cycle more for its second
flit, and so do its data flits. In the sustained workload a port's four headers and four data
flits are all in flight, so INGRESS_DEPTH = 4 is exactly enough.

A bank request credit returns when its request issues from Q. The request passes the switch output
register and the bank's I register, issues in the next cycle, and the registered credit is spent
two cycles later, five cycles after the arbitration. A handoff line is freed in the cycle after the
response engine takes its line, and its credit takes two cycles more.

A line spends two response credits when the bank's response engine takes it. Its flits are on the
bank's outputs two and three cycles later and in the switch's buffer one cycle after that. They
leave at once when their output is free, and their credits can be spent five and six cycles after
the line was taken. Lines every two cycles therefore spend 6 credits before the first returns.

A line spends two write-back stage credits when it wins the write-back output in cycle c. Its
beats are on the write-back ports in c + 2 and c + 3, the stage registers each credit after its
beat is accepted, and the switch registers it again, so the credits can be spent in c + 4 and
c + 5. A line every two cycles therefore holds 5 credits. A grant buffer's loop has the same
shape: a line spends both data credits when it wins its output, and its flit 1 returns a credit a
cycle after flit 0.

10.5 Queues
-----------

The response queue must hold every response that D and W can form while the response engine is
blocked, because D and W never stall. Q therefore issues only while the responses queued and the
requests in D and W are fewer than RESP_QUEUE_DEPTH. Eight entries let six responses wait behind a
blocked line while D and W stay full.

The done queue holds DONE_QUEUE_DEPTH (4) write-back dones. A bank takes a write-back line only
while fewer than four write-backs await their done, and a write-back stops waiting when its done is
registered at I, so at most four dones are on their way. A done waits in the queue only while Q
issues bubbles, that is while the responses queued and the requests in D and W reach
RESP_QUEUE_DEPTH. A response taken from the queue then makes room, and the waiting done issues in
the next cycle, long before the done of a line taken then can return, so the queue never holds more
than four. The count must not wait for the done to issue from Q, because a response queue full of
write-backs would then stop the bank for good.

The handoff buffer holds every release that the request credits and the response queue can
cover, 24 + 8 = 32 lines, so a bank runs out of request credits and handoff lines together, and
the handoff credit never binds at REQ_QUEUE_DEPTH 24. It stays as the switch's guard that the
buffer cannot overflow.

11 Design for test
==================

Every flop but those of the reset synchronizers is a scan flop. ASAP7's scan flop (SDFHx1) has
only an inverted output, so the chains invert. Each level stitches its own chains by location, with
its scan ports declared in its RTL, and every chain reaches its own scan_in and scan_out pair at
the top. The chains are listed below. No chain mixes core_clk and fabric_clk, so no chain needs a
lockup latch. axi_clken_q is clocked up to 55 ps ahead of its core_clk neighbours (section 10.2),
which the hold repair covers on the link after it. Its scan input had 71 ps of hold at SS and
29 ps at FF on R23's finals, from a register on the common edge, and needs no latch either.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Chains
     - Top scan ports
   * - dir_bank
     - 4 in each bank
     - bank b on 4b to 4b + 3
   * - dir_switch
     - 16
     - 16 to 31
   * - dir_top, core_clk
     - 2
     - 32, 33
   * - dir_top, fabric_clk
     - 1
     - 34

A chain holds at most about 1,200 flops. The fabric chain holds the two pass-through stages,
1,088 flops. The counts of the other chains come from the first synthesis and are set in
rtl/dir_pkg.sv. Shift runs at 100 MHz, so a chain loads in about 12 us. scan_mode forces the
AXI clock gate on and holds both synchronized resets inactive.

12 Functional ECO
=================

One lock rule is still awaiting approval from the hub software team, so the base ships without it
and both revisions are delivered. Under the rule, a lock from the current holder of a HELD line is
answered with NACK and the new status SELF_DEADLOCK (5) instead of joining the line's own chain,
where it would wait for a release that only its own agent can send. The interface specification
gives the rule at the ports, in its decision table (row 2) and in its sections 5.4 and 11.10.

12.1 Rule
---------

The rule applies to a LOCK whose requester is the holder of the line, with the line in the state
HELD, in the directory as stage D sees it. That is the directory corrected by the two writes in
flight (section 6.3), so a lock decided in the cycle after its own agent's grant, or after the
release or write-back done that hands its agent the line as head waiter, is refused like any
other. The requests that the rule leaves as in the base are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome in both revisions
   * - LOCK of a WB_PENDING line by its last holder
     - joins the chain, since a line that waits for its write-back has no holder
   * - LOCK from a waiter that is not the holder
     - joins the chain again
   * - LOCK of a line that is not present
     - GRANT or NACK NO_WAY
   * - RELEASE, WB_DONE, other opcodes
     - unchanged

12.2 Decision in stage D
------------------------

The rule sits in the decision priority after the bad-opcode check and ahead of the first-waiter,
append and no-waiter outcomes, so a holder's lock is refused as SELF_DEADLOCK even when the waiter
array is full. It cannot meet the outcomes of a lock that misses, because a line that is not present
has no holder.

The response is a header-only NACK with the requester's agent and tag and the line address. It is
formed in W and passes the response queue and the response engine like the other nacks, so an
uncontended one is on the agent's grant port nine cycles after the lock's header. The directory
entry, the waiter array, the waiter free list and the handoff buffer are left unchanged, and the
holder keeps the line. The refused lock counts once in REQUESTS and once in NACKS, and GRANTS and
WRITEBACKS do not move.

The base already compares the requester's agent with the holder of each way for the release check.
The ECO revision takes that compare of the hit way once, after the hit select, as the rule's term
(a lock, and the hit way's compare), and applies the term at W's registers: it clears the enables of
the directory way write, the waiter write and the free list's two takes, sets the response valid,
and makes the response opcode NACK and its status SELF_DEADLOCK. The decision's other W registers
(the next entry, the waiter address and next pointer, the read address) keep the base's values,
which nothing reads without a way write, a waiter write or a pop. No register is added, because the
nack status register of W already holds four bits. The term is made from nets that the base already
has (the hit and the way compares), so the physical ECO adds a few gates beside the decision and
leaves each way's outcomes as they are.

A holder may send a lock and then its release before the nack returns. The lock is decided first,
because one agent's requests to one bank are decided in order, so it is refused, and the nack
reaches the agent after it has released the line. The agent takes the nack as the end of that lock
and expects no grant for it (decision M4 of the protocol models).

12.3 Verification
-----------------

The reference model takes the rule when the bench runs with the plusarg +revision=eco, and follows
the base otherwise, so the same model compares both revisions with the RTL in every cycle. The ECO
revision's testbench adds the run self_deadlock, whose cases are listed below. In that revision the
contention run leaves out its two cases in which a holder joins its own chain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Contents
   * - holder_lock_alone
     - the holder locks its line with no waiters, NACK SELF_DEADLOCK nine cycles later, then its
       release writes the line back
   * - holder_lock_with_waiters
     - the holder locks its line behind two waiters, which are then granted in their order
   * - lock_after_own_grant, lock_one_after_own_grant
     - two locks of a free line from one agent one and two cycles apart, the second decided
       through the bypass from W or from the prior write
   * - lock_after_handoff
     - a waiter's second lock decided in the cycle after the release that hands it the line
   * - writeback_pending_lock
     - the last holder locks its line while the write-back waits on wb_ready, joins the chain and
       gets GRANT after the last beat
   * - waiter_lock
     - a waiter that is not the holder locks the line again and is granted twice in order
   * - nack_after_release
     - the counterexample of decision M4, a lock and then a release from the holder
   * - holder_lock_waiters_full
     - the holder's lock with all 128 waiter entries taken gets SELF_DEADLOCK, another agent's
       lock NO_WAITER

The run also compares the four counters of every bank with the responses that the agents saw. The
sustained workload has no lock from a holder, so it stays cycle-exact at the same rate in both
revisions.

12.4 Delivery
-------------

The base RTL, testbench and scripts stay as they are, so that make rebuilds the frozen database.
The RTL change is the patch eco/dir_bank.patch of rtl/dir_bank_lookup.sv, and the testbench change
the patch eco/dir_tb.patch of tb/dir_tb.sv. make eco-src copies rtl/, tb/ and models/ to
build/dir_bank_eco/src and applies both patches there, and make eco-bench runs every bench run of
the bank and self_deadlock on that copy with +revision=eco. make eco-bench-selftest runs
self_deadlock on the frozen RTL, which must fail. Only the bank master changes, by at most 150
cells added and 300 moved, through a scripted ECO on the routed bank database. Outlines, pins,
macros, the clock tree and the top stay frozen, and any new flop joins an existing clock leaf and
scan chain.

The ECO revision has its own sign-off configuration, a variant of the bank's with the same limits,
a [frozen] table and its own goals, and its netlist is proved equivalent to the patched RTL. The top
is signed off again with the revised bank's views. In both revisions the loop must close at
900 MHz.

13 Verification and sign-off
============================

13.1 Models
-----------

This specification and a cycle-exact reference model (tb/dir_ref_model.sv) come before the RTL.
Two Murphi models are checked before the bank's RTL is written, one of the messages between agents,
banks and the home agent, and one of the bank pipeline cycle by cycle with its tables, bypasses,
response queue, line forward path and waiter chains. They run at the smallest size at which
requests collide, check ownership, data, order and deadlock, and run with make model. Their sizes,
run times and what they leave out are given in `protocol models <protocol_models.rst>`__.

13.2 Testbench
--------------

The self-checking top-level testbench (tb/dir_tb.sv) is written from this specification by an
author other than the RTL's. It drives the design and the reference model with the same inputs and
compares every output in every cycle, and it keeps independent checks of ownership, chain order,
line data, write-back order, credits and link_up. Each bank is tested where it stands. The runs are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - workload
     - sustained workload of section 7.3, FIGURE greq_per_s, activity for power
   * - random
     - random traffic, FIGURE greq_random_per_s for information
   * - contention
     - contention and back-to-back requests to one line and one set, chains of several waiters, a
       first-waiter append followed in the next cycle by the holder's release, two forwarding
       releases back to back followed by a lock on the first line, a holder locking its own line
   * - limits
     - a full set, a full waiter array, 128 chains each emptied once and then contended locks,
       request queue credits, write-back backpressure through wb_ready held low, grant credits
       withheld while a bank grants several free lines
   * - errors
     - release by a non-holder, bad opcode, release with its second data flit twenty cycles late,
       a release sent before its lock's grant
   * - writeback
     - release with no waiter, then a lock on the same line with wb_ready held low, a second
       release during the write-back, the write-back limit with a full response queue, write-back
       dones while Q is blocked, and the status counters carried past bit 16
   * - axi
     - hub model with its own divided clock, every register, unmapped access
   * - passthrough
     - beats through both stages, pt_rst_n with a valid beat in the first cycle after it
   * - reset_core, reset_axi, reset_pt
     - each reset alone in mid-traffic, with an access in the first cycle after it ends

The ECO revision's testbench adds the run self_deadlock (section 12.3). Each counterexample of the
protocol models is a named case of these runs, which prints CASE and its name when it passes. The
protocol models' description lists them in its section 7.

13.3 Sign-off
-------------

Sign-off is the installed signoff command, configured in signoff/dir_bank.toml,
signoff/dir_switch.toml and signoff/dir_top.toml, each including its locked limits, and in the ECO
revision's own configuration. It checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in both modes at the slow and fast corners with
extracted parasitics and 5% OCV, port budgets and skew at the port registers, slew, capacitance and
fanout, placement, routing, the power grid and static IR drop, and DRC and LVS.

The project's own scripts cover the rest: a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, flat timing across the
three levels, and the targets that the command does not measure (SLVT share, utilization, channel
widths, pin sides, macro orientation, routing layers, skew and insertion delay). CI runs the
function checks, the bank's flow through global placement, the early sign-off of every level and
the floorplan check. make signoff rebuilds every level from a clean checkout to GDS, both revisions
included, and runs everything.

13.4 Results
------------

This specification holds no measured figure. The table of runs and a record of each run that
decided something are kept in runs/, and the README compares the targets with the measured
results. A miss stands in signoff/pending with its figure until it is closed.
