======================================
Rosemary-DIR interface specification
======================================

1 Design
========

Rosemary-DIR serves four agents on credit-based request and grant channels, writes lines back to
the home agent on a valid/ready channel, holds configuration and status registers on AXI4-Lite,
and carries the home agent's memory-return bus across the die. This document specifies what is
seen at those ports and registers: every port, format, rule and cycle that a testbench or a
reference model needs, and the outcome wherever two requests meet on one address or resource. The
design behind it is in the `specification <spec.rst>`__.

Cycle n is the period after clock edge n, and a signal registered at edge n is on its wire in
cycle n. A transfer, a handshake or a credit happens at the edge that ends the cycle in which it
is driven. All agent and write-back rules are on core_clk.

2 Ports
=======

2.1 Groups
----------

The ports fall into the groups listed below. Every budget is an input and output delay in the
functional mode, counted from the mean clock arrival at the port registers, with a
BUFx4_ASAP7_75t_R driver and a 4 fF load. In shift mode every port has 3.0 ns in and out at a
10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 20 26

   * - Group
     - Prefix
     - Edge
     - Clock
     - Budget
   * - agent ports 0 and 1
     - ``ag0_``, ``ag1_``
     - west
     - core_clk
     - 500 ps
   * - agent ports 2 and 3
     - ``ag2_``, ``ag3_``
     - east
     - core_clk
     - 500 ps
   * - write-back
     - ``wb_``
     - south
     - core_clk
     - 500 ps
   * - AXI4-Lite
     - ``axi_``
     - south
     - axi_clk (axi_clken on core_clk)
     - 900 ps
   * - pass-through in
     - pt_in
     - north
     - fabric_clk
     - 500 ps
   * - pass-through out
     - pt_out
     - south
     - fabric_clk
     - 500 ps
   * - clocks and resets
     - see 2.2
     - south, north
     - see 2.2
     - see 2.2
   * - scan
     - ``scan_``
     - north
     - shift clocks
     - 500 ps (func), 3.0 ns (shift)

2.2 Clocks and resets
---------------------

The clock and reset ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 22 36

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
     - Function
   * - core_clk
     - in
     - 1
     - south
     - 1.111 ns
     - core clock, 900 MHz
   * - fabric_clk
     - in
     - 1
     - north
     - 1.000 ns
     - fabric clock, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - south
     - asynchronous
     - core domain reset, active low
   * - axi_rst_n
     - in
     - 1
     - south
     - asynchronous
     - AXI domain reset, active low
   * - pt_rst_n
     - in
     - 1
     - north
     - fabric_clk, 500 ps
     - pass-through reset, active low, synchronous

2.3 Agent ports
---------------

Each agent port p (0 to 3) has the ports listed below, named with the prefix ``agP_``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - agP_req_hdr_valid
     - in
     - 1
     - request header valid
   * - agP_req_hdr
     - in
     - 80
     - request header
   * - agP_req_data_valid
     - in
     - 1
     - request data flit valid
   * - agP_req_data
     - in
     - 256
     - request data flit
   * - agP_req_hdr_credit
     - out
     - 1
     - one request header credit a pulse
   * - agP_req_data_credit
     - out
     - 1
     - one request data credit a pulse
   * - agP_gnt_hdr_valid
     - out
     - 1
     - grant header valid
   * - agP_gnt_hdr
     - out
     - 80
     - grant header
   * - agP_gnt_data_valid
     - out
     - 1
     - grant data flit valid
   * - agP_gnt_data
     - out
     - 256
     - grant data flit
   * - agP_gnt_hdr_credit
     - in
     - 1
     - one grant header credit a pulse
   * - agP_gnt_data_credit
     - in
     - 1
     - one grant data credit a pulse
   * - agP_link_up
     - out
     - 1
     - link status

2.4 Write-back
--------------

The write-back ports to the home agent are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - wb_valid
     - out
     - 1
     - beat valid
   * - wb_ready
     - in
     - 1
     - the home agent accepts the beat
   * - wb_addr
     - out
     - 42
     - line address, the same on both beats
   * - wb_data
     - out
     - 256
     - beat data
   * - wb_last
     - out
     - 1
     - second and last beat of the line
   * - wb_link_up
     - out
     - 1
     - link status

2.5 AXI4-Lite
-------------

The AXI4-Lite ports are listed below. They have 32-bit data and a 12-bit address, and no
protection signals. Every port but axi_clken is timed on axi_clk.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - axi_clken
     - in
     - 1
     - AXI clock phase, sampled on core_clk (section 8.1)
   * - axi_awvalid, axi_awready
     - in, out
     - 1, 1
     - write address handshake
   * - axi_awaddr
     - in
     - 12
     - write address
   * - axi_wvalid, axi_wready
     - in, out
     - 1, 1
     - write data handshake
   * - axi_wdata
     - in
     - 32
     - write data
   * - axi_wstrb
     - in
     - 4
     - byte strobes
   * - axi_bvalid, axi_bready
     - out, in
     - 1, 1
     - write response handshake
   * - axi_bresp
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - axi_arvalid, axi_arready
     - in, out
     - 1, 1
     - read address handshake
   * - axi_araddr
     - in
     - 12
     - read address
   * - axi_rvalid, axi_rready
     - out, in
     - 1, 1
     - read data handshake
   * - axi_rdata
     - out
     - 32
     - read data
   * - axi_rresp
     - out
     - 2
     - OKAY (0) or SLVERR (2)

2.6 Pass-through
----------------

The pass-through ports are listed below. pt_rst_n is listed in section 2.2.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - pt_in
     - in
     - 544
     - north
     - memory-return beat, bit 543 valid
   * - pt_out
     - out
     - 544
     - south
     - the same beat two fabric_clk cycles later

2.7 Scan
--------

The scan ports are listed below. In the functional mode scan_en and scan_mode are held at 0.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - scan_en
     - in
     - 1
     - shift enable
   * - scan_mode
     - in
     - 1
     - test mode, forces the AXI clock gate on and the synchronized resets inactive
   * - scan_in
     - in
     - 35
     - chain inputs
   * - scan_out
     - out
     - 35
     - chain outputs

Chains 0 to 15 belong to the banks (bank b on 4b to 4b + 3), 16 to 31 to the switch, 32 and 33 to
the top's core_clk logic and 34 to the pass-through on fabric_clk. The chains are stitched after
synthesis, and scan_out is 0 in the RTL.

3 Agent channels
================

3.1 Flits
---------

Each agent port has four channels, each with its own credit: request header, request data, grant
header and grant data. A header flit is 80 bits with its valid, a data flit 256 bits with its
valid, and a port can carry one header and one data flit in each direction in every cycle. A line
is 64 bytes in two data flits, flit 0 and flit 1, which the block hands on unchanged and in order.
agP_gnt_hdr is 0 in every cycle in which agP_gnt_hdr_valid is low, and agP_gnt_data is 0 in every
cycle in which agP_gnt_data_valid is low, so a header-only response carries no data. The only
exception is the start of a core reset (section 10.1).

The header has the fields listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [41:0]
     - line address
     - physical address bits [47:6]
   * - [49:42]
     - tag
     - the requester's transaction tag, returned in its response
   * - [51:50]
     - agent
     - the requester, set by the block to the number of the port the request came in on
   * - [55:52]
     - opcode
     - see below
   * - [59:56]
     - status
     - see below
   * - [79:60]
     - reserved
     - zero in every header the block sends

The block ignores the agent, status and reserved fields of a request. The opcodes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 16 54

   * - Opcode
     - Value
     - Channel
     - Flits
   * - LOCK
     - 0x1
     - request
     - header only
   * - RELEASE
     - 0x2
     - request
     - header and exactly two data flits
   * - GRANT
     - 0x8
     - grant
     - header only
   * - GRANT_DATA
     - 0x9
     - grant
     - header with flit 0 in the same cycle, flit 1 in the next cycle
   * - NACK
     - 0xA
     - grant
     - header only

The status codes are listed below. Grants carry OK.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Status
     - Value
     - Meaning
   * - OK
     - 0
     - grant
   * - NO_WAY
     - 1
     - the line's set has no free way
   * - NO_WAITER
     - 2
     - the bank has too few free waiter entries
   * - NOT_HOLDER
     - 3
     - a release from an agent that does not hold the line
   * - BAD_OPCODE
     - 4
     - a request opcode other than LOCK or RELEASE
   * - SELF_DEADLOCK
     - 5
     - a lock from the line's holder, in the ECO revision only

3.2 Requests
------------

A lock is one header. A release is one header and exactly two data flits. Flit 0 may come in the
header's cycle or later, and flit 1 after flit 0. A data flit never precedes its header, and the
data flits of releases come in the order of their headers. A request with another opcode carries no
data and is answered with NACK BAD_OPCODE. A data flit outside these rules is a protocol error with
an undefined result.

An agent stops being the holder of a line when it sends the line's release. An accepted release
gets no response of its own.

3.3 Responses
-------------

Every response header carries the requester's agent, its tag and the line address. The responses
are these:

- GRANT makes the requester the holder. The line's data is at the home agent.
- GRANT_DATA makes the requester the holder and carries the line as the previous holder released
  it, flit 0 with the header and flit 1 in the next cycle. The two flits of a line are never
  interleaved with another line's on one port.
- NACK leaves the directory unchanged and says why in its status. A nacked release's data is
  dropped.

A lock gets exactly one response, at once or when its turn in the line's chain comes. A release
gets a NACK or nothing.

3.4 Credits
-----------

A credit is a one-cycle pulse on the credit port of its channel, and each pulse is one entry. A
sender starts with no credits and spends one for each flit it sends on the channel. A credit pulse
that the block drives in cycle n can be used by a flit that the agent drives in cycle n + 1. A
credit pulse that the agent drives in cycle n is registered in the switch at edge n + 1 and can be
spent by its output arbiter in cycle n + 1, so the flit is on the port in cycle n + 2 at the
earliest. Every credit output of the block is registered.

The block's request channels hold INGRESS_DEPTH (4) headers and 4 data flits per port. After
link_up rises the block returns 4 header credits and 4 data credits to each agent, one of each a
cycle, in the four cycles after the first cycle in which link_up is high. A header credit is then
returned in the cycle after its header leaves the ingress, and a data credit in the cycle after
its flit leaves. A credit earned while initial credits are still owed follows them, one a cycle.

The agent's grant buffer must have at least 1 header entry and 2 data entries, since a line is
sent only with two data credits in hand. The block counts at most 31 grant credits of each channel.
An entry that the agent frees at once returns its credit in the cycle after its flit was on the
port, and can take a new flit two cycles after that. A line spends both data credits when it wins
its output (section 6.4), and the credit of its flit 1 comes back a cycle after that of flit 0. One
line every two cycles therefore needs 2 header and 4 data entries, and 5 data entries leave the
agent a cycle of its own.

3.5 Link status
---------------

agP_link_up and wb_link_up are one register and always equal. link_up is low from the third
core_clk edge after core_rst_n falls, and rises after the clear sweep that follows the reset
(section 10.1). While link_up is low the block ignores every request flit and every grant credit on
every port.

When link_up falls, an agent must:

- zero its request credits
- drop every lock it holds or waits for, including lines granted in the cycles before the fall
- empty its grant buffer without returning credits for it
- expect no response to any request it has sent

After link_up rises, the agent must return exactly its grant buffer depth in credits, header and
data separately, and may send requests as its credits arrive. When wb_link_up falls, the home agent
must discard a line whose last beat it has not accepted. A line whose last beat was accepted is
kept.

4 Address mapping
=================

The bank of a line is the XOR fold of its 42-bit line address a in 2-bit groups, and the set inside
the bank is a[8:2]. The fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Field
     - Bits
     - Use
   * - bank
     - a[1:0] ^ a[3:2] ^ ... ^ a[41:40]
     - one of four banks
   * - set
     - a[8:2]
     - one of 128 sets in the bank
   * - line tag
     - a[41:9] and a[1:0]
     - compared in the four ways of the set

Consecutive lines and power-of-two strides spread over the banks. Lines 0x0 to 0x3 go to banks 0 to
3, and lines 0x0, 0x4, 0x8 and 0xC to banks 0, 1, 2 and 3 as well. Lines share a set when they
share the bank and a[8:2]. The lines 0x000, 0xA00, 0x1400, 0x1E00 and 0x2200 all map to set 0 of
bank 0, so the fifth of them to be locked, with the other four still present, gets NACK NO_WAY.

5 Request outcomes
==================

5.1 Decision table
------------------

Each bank decides its requests one at a time, and each decision sees the state left by every
earlier one. A line is present in a bank when a way of its set holds its tag in the state HELD or
WB_PENDING. A HELD line has a holder, and a WB_PENDING line is being written back and has no
holder. The outcome of a request is the first row below whose condition holds. The internal
WB_DONE request enters when the home agent has accepted a write-back's last beat.

.. list-table::
   :header-rows: 1
   :widths: 5 12 33 30 20

   * - Row
     - Request
     - Condition
     - Outcome
     - Response
   * - 1
     - other opcode
     -
     - none
     - NACK BAD_OPCODE
   * - 2
     - LOCK
     - ECO revision only, the line is HELD by the requester
     - none
     - NACK SELF_DEADLOCK
   * - 3
     - LOCK
     - present, no waiters, at least 2 free waiter entries
     - the requester becomes the first waiter and takes 2 entries
     - none yet
   * - 4
     - LOCK
     - present, 1 or more waiters, at least 1 free waiter entry
     - the requester joins the chain's tail and takes 1 entry
     - none yet
   * - 5
     - LOCK
     - present, otherwise
     - none
     - NACK NO_WAITER
   * - 6
     - LOCK
     - not present, a FREE way in the set
     - the line becomes HELD by the requester
     - GRANT
   * - 7
     - LOCK
     - not present, no FREE way
     - none
     - NACK NO_WAY
   * - 8
     - RELEASE
     - HELD by the requester, 1 or more waiters
     - the head waiter leaves the chain and becomes the holder, its entry is freed, and the last
       waiter frees the chain's second entry too
     - GRANT_DATA to the head waiter
   * - 9
     - RELEASE
     - HELD by the requester, no waiters
     - the line becomes WB_PENDING
     - write-back of the line
   * - 10
     - RELEASE
     - otherwise (not present, WB_PENDING, or held by another agent)
     - none, data dropped
     - NACK NOT_HOLDER
   * - 11
     - WB_DONE
     - 1 or more waiters
     - as row 8, and the line becomes HELD
     - GRANT to the head waiter
   * - 12
     - WB_DONE
     - no waiters
     - the way becomes FREE
     - none

In the base revision row 2 is absent, and a lock from the holder of a HELD line joins its chain by
row 3 or 4 like any other lock.

5.2 Resources
-------------

The resources that requests share are listed below, with the rule that decides when a change is
seen.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Resource
     - Size
     - Rule
   * - ways
     - 4 a set, 128 sets a bank
     - A lock that misses takes a FREE way, and a WB_DONE with no waiters frees it. A WB_PENDING
       way is not free.
   * - waiter entries
     - 128 a bank, shared by all its lines
     - A decision in cycle t sees the entries taken by decisions up to t - 1 and the entries
       freed by decisions up to t - 2.
   * - handoff lines
     - 32 a bank
     - A release takes one when it enters the bank and frees it when its line has been read out or
       the release nacked. The switch sends a release only with a free line in hand.
   * - request queue
     - REQ_QUEUE_DEPTH (24) a bank
     - The switch sends a request only with a credit of the bank's queue.
   * - response queue
     - RESP_QUEUE_DEPTH (8) a bank
     - The bank issues a request to its decision only while it has room for the response
       (section 6.3).

At REQ_QUEUE_DEPTH 24 the handoff buffer holds every release that the request queue and the
response queue can hold (24 + 8 = 32 lines), so a release never waits for a handoff line.

5.3 Order
---------

The order of decisions follows these rules:

- Requests of one agent to one bank are decided in the order in which the agent sent them.
- Requests of several agents to one bank are decided in the order of the bank's request arbiter
  (section 6.2).
- Requests to different banks are decided independently.
- A bank's responses leave it in the order of its decisions.
- Responses of several banks to one output leave in the order of that output's arbiter
  (section 6.4).
- The waiters of a line are granted in the order in which they joined its chain.

Where this document says that an order is free, a testbench's own checks must accept any order. The
reference model still follows the cycle rules of section 6. An agent matches each response to its
request by tag and line address.

5.4 Self-deadlock rule
----------------------

In the ECO revision row 2 refuses a lock from the agent that holds the line. It applies when the
line is HELD and the requester is its holder at the lock's decision, which sees every earlier
decision (section 5.1), including a grant to the requester decided in the previous cycle. A
WB_PENDING line has no holder, so a lock of it by its last holder joins its chain by row 3 or 4 in
both revisions. A lock from an agent that waits on the line but does not hold it joins the chain
again.

Row 2 is checked before rows 3 to 5, so the holder's lock gets SELF_DEADLOCK even when the bank has
no free waiter entry. The response is a NACK with the lock's agent, tag and line address, with the
timing of the other nacks (section 6). The directory, the chain and the waiter entries are left
unchanged, and the holder keeps the line. The lock counts once in REQUESTS and once in NACKS
(section 8.4).

An agent that sends a lock of a line it holds and then the line's release gets the nack after it
has sent the release, because the lock is decided first (section 5.3). The nack ends that lock, and
no grant follows for it. An agent with a lock of a line waiting that sends a second lock of the
line gets NACK SELF_DEADLOCK for the second one if the first has been granted at the bank when the
second is decided, even though the grant may not yet have reached the agent.

6 Timing
========

6.1 Latencies
-------------

The latencies of requests that meet nothing else in the block (empty queues, credits in hand) are
listed below. An uncontended lock meets the block's limit of 11 cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 28 26

   * - Request and response
     - From
     - Response on its port
   * - LOCK answered at once (GRANT, NACK)
     - the header's cycle
     - 9 cycles later
   * - other opcode, NACK BAD_OPCODE
     - the header's cycle
     - 9 cycles later
   * - RELEASE nacked, NACK NOT_HOLDER
     - the cycle of data flit 1
     - 9 cycles later
   * - RELEASE forwarded, GRANT_DATA with flit 0
     - the cycle of data flit 1
     - 10 cycles later, flit 1 one cycle after
   * - RELEASE written back, first beat on wb_valid
     - the cycle of data flit 1
     - 11 cycles later, last beat one cycle after
   * - waiting LOCK after a write-back, GRANT
     - the cycle in which the last beat is accepted
     - 10 cycles later

A release whose flit 1 follows its header in the next cycle is therefore forwarded 11 cycles after
its header.

6.2 Switch ingress and request arbitration
------------------------------------------

A request flit driven on an agent port in cycle n is registered in the ingress at edge n + 1. The
ingress keeps headers and data flits in order. Its head header is presented to the arbiter of its
bank from the cycle in which it is at the head, including the cycle in which it was registered. A
release header is presented only when both of its data flits are in the ingress, so it waits for
its flit 1, and so do the headers behind it.

Each bank's arbiter decides in cycle c among the ingress units whose head header is for its bank
and which meet these conditions:

- the bank's request credit count is above 0
- for a release, the bank's handoff credit count is above 0 and no release was granted to this
  bank in cycle c - 1
- for a release, no release left the same ingress in cycle c - 1, because an ingress sends one
  data flit a cycle and the previous release's flit 1 leaves in cycle c

The winner is the first such ingress at or after the arbiter's pointer, which starts at ingress 0
after reset and moves to the winner plus 1 after every grant. The winner's header leaves the
ingress in cycle c, with its flit 0 for a release, and is registered to the bank at edge c + 1. A
release's flit 1 leaves in cycle c + 1. A grant spends one request credit, and a release also one
handoff credit. The bank's credit pulses are registered at the switch and can be spent in the cycle
in which they are registered. The counts start at 0 after reset.

6.3 Bank
--------

A request from the switch is registered in the bank's I stage at edge e. A release then takes the
lowest-numbered free handoff line. The request enters the request queue at edge e + 1 and can issue
in cycle e + 1. A write-back done from the switch enters the done queue in the same way.

In each cycle the bank issues one item to its decision stage D, a write-back done if one is waiting,
else the oldest request, else nothing. It issues only if R + d + w is less than RESP_QUEUE_DEPTH
(8), where R is the number of responses in its response queue at the start of the cycle and d and
w are the items in stages D and W in that cycle. An item issued in cycle t is decided in cycle
t + 1, by the decision table of section 5.1, and its response is formed in cycle t + 2. Each
issued request, but not a done, returns a request credit in cycle t + 1.

A formed response enters the response queue, or goes straight to the response engine when the
queue is empty. In each cycle c the response engine looks only at the oldest response and takes it
under these conditions:

- A header-only response (GRANT, NACK) needs one response credit and no line taken in cycle c - 1
  or c - 2. It is on the bank's outputs in cycle c + 1.
- A line (GRANT_DATA or write-back) needs two response credits, no line taken in cycle c - 1, and
  for a write-back fewer than DONE_QUEUE_DEPTH (4) write-backs awaiting their done. Its header and
  flit 0 are on the bank's outputs in cycle c + 2, and flit 1 in cycle c + 3.

The handoff line of a line taken in cycle c is freed in cycle c + 1, and that of a nacked release
in its W cycle. A freed
handoff line can be taken again from the next cycle, and returns a handoff credit in the cycle
after it is freed (a second one freed in the same cycle returns its credit a cycle later). A
write-back awaits its done from the cycle in which its line is taken to the cycle in which its done
is registered in I.

The bank holds no response credits after reset. The switch returns RSP_BUFFER_DEPTH (6) of them,
one a cycle, and one for each flit that leaves its response buffer, in the cycle after it leaves.
Its credits are registered at the bank and can be spent in the cycle in which they are registered.

6.4 Response crossbar
---------------------

Each bank's response flits enter a buffer of RSP_BUFFER_DEPTH (6) flits in the switch, registered
at the edge after the bank drives them. A flit is a header, with flit 0 for a line, or a lone
flit 1. The destination of a header is the write-back output for a write-back and otherwise the
grant channel of the header's agent.

Each of the five outputs has its own arbiter, which decides in cycle c among the banks whose
buffer head is a header for that output, provided that the output has room:

- an agent output needs a grant header credit, and for GRANT_DATA two grant data credits
- the write-back output needs two credits of the top's write-back stage

The winner is the first such bank at or after the pointer, which starts at bank 0 after reset and
moves to the winner plus 1 after every grant. A line holds its output in cycle c + 1 for the same
bank's flit 1, and the arbiter grants nothing else in that cycle. A flit won in cycle c is on the
agent's grant port in cycle c + 1. A grant credit from the agent is registered at the switch and
can be spent in the cycle in which it is registered.

6.5 Write-back path
-------------------

A line won by the write-back output in cycle c is sent to the top's write-back stage in cycles
c + 1 and c + 2. The stage holds WB_STAGE_DEPTH (5) beats in order, and a beat that finds it empty
is on the wb ports in the cycle after it arrives, c + 2 for the first beat. The stage returns a
credit for every accepted beat in the cycle after its acceptance, and 5 credits, one a cycle, after
a core reset. The switch registers each credit and can spend it in the cycle in which it is
registered. A line's two credits can therefore be spent again in c + 4 and c + 5 when its beats
are accepted at once, and with wb_ready high the channel carries one beat a cycle. The done of a
line reaches its bank's I stage four cycles after the cycle in which its last beat is accepted.

7 Write-back channel
====================

A line is written back as two beats on consecutive cycles when the home agent keeps wb_ready high.
Beat 0 carries the release's flit 0 and beat 1 its flit 1 with wb_last high. wb_addr holds the line
address on both beats. A beat is accepted at the edge that ends a cycle in which wb_valid and
wb_ready are both high. wb_valid, wb_addr, wb_data and wb_last do not change while a beat waits,
and wb_addr, wb_data and wb_last are 0 in every cycle in which wb_valid is low, except at the start
of a core reset (section 10.1).

The home agent may hold wb_ready low for as long as it needs. A bank whose oldest response is a
write-back then stops its responses behind it, and in time its decisions and its request credits.
A lock of the line waits in the line's chain until the last beat has been accepted (row 11 of
section 5.1).

8 AXI4-Lite and registers
=========================

8.1 AXI clock phase
-------------------

axi_clk is core_clk gated to every second cycle. axi_clken must be high in every core cycle that
begins at one of the hub's AXI edges and low in the others. The block then clocks its AXI logic on
exactly those edges. An AXI cycle is the period after one of these edges, and the AXI outputs
change only on them, except that bvalid and rvalid fall when axi_rst_n falls (section 10.2).

8.2 Access rules
----------------

The slave takes one write and one read at a time, and reads and writes proceed independently.

- awready is high when no write address is held and no write response is waiting, and wready
  likewise for write data. Address and data are accepted in either order.
- The register is written at the AXI edge after both have been accepted, and bvalid rises at that
  edge. awready and wready rise again in the AXI cycle after the response is accepted.
- arready is high when no read response is waiting. rvalid rises at the edge that accepts the
  address, with the register's value at that edge, and arready rises again after the response is
  accepted.
- rdata is defined only while rvalid is high. The read data register has no reset, so rdata is
  unknown from power-up until the first read.
- awready, wready and arready are low while the AXI slave or the core logic is in reset. They fall
  at the first AXI edge after the first edge of the reset's own clock at which its port is low, and
  rise in the AXI cycle that begins at the first AXI edge at or after the edge at which that logic
  leaves reset.
- An address that is not listed in section 8.3, including one whose two low bits are not zero, is
  unmapped. Its response is SLVERR, a read returns 0, and a write changes nothing.
- A write to a read-only register changes nothing and is answered with OKAY.
- The strobes apply to SCRATCH byte by byte. CTRL is written only when axi_wstrb[0] is high.

8.3 Register map
----------------

The registers are listed below. They live in the core domain and take their reset values at a core
reset. An AXI reset leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 20 10 16 30

   * - Offset
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x52444952
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] count_enable, [1] count_clear
   * - 0x008
     - STATUS
     - RO
     - 0
     - [3:0] bank ready, [4] link_up
   * - 0x00C
     - SCRATCH
     - RW
     - 0
     - free for software
   * - 0x010
     - CONFLICTS
     - RO
     - 0
     - arbitration conflict cycles
   * - 0x100 + 0x10 b
     - REQUESTS of bank b
     - RO
     - 0
     - requests decided
   * - 0x104 + 0x10 b
     - GRANTS of bank b
     - RO
     - 0
     - GRANT and GRANT_DATA responses formed
   * - 0x108 + 0x10 b
     - NACKS of bank b
     - RO
     - 0
     - NACK responses formed
   * - 0x10C + 0x10 b
     - WRITEBACKS of bank b
     - RO
     - 0
     - write-back lines formed

Unlisted bits read 0 and ignore writes. CTRL.count_enable reads back as written. CTRL.count_clear
reads 0, and writing 1 to it zeroes every counter. STATUS bit b is high once bank b has finished
its clear sweep, and bit 4 is link_up. STATUS bits 3:0 are the banks' ready registers, two cycles
ahead of link_up.

8.4 Counters
------------

The counters are 32 bits wide and wrap. REQUESTS counts every request decided by the bank (rows 1
to 10 of section 5.1), not the write-back dones. REQUESTS counts a request in the cycle in which it
is decided. GRANTS, NACKS and WRITEBACKS count responses in the cycle in which they are formed.
CONFLICTS counts the cycles in which any bank request arbiter or output arbiter of the switch had
two or more eligible candidates. A candidate is eligible when it meets every condition of section
6.2 or 6.4, and an output held for flit 1 has none. Counters count only while CTRL.count_enable is
set, and a clear wins over a count in the same cycle. A count_clear acts in that one cycle, so its
events are dropped and those of the next cycle count. The bank counters include an event from the
edge that ends its cycle, and CONFLICTS from the edge after. A CTRL write at an AXI edge reaches
the counters at the next core edge, so the cycle that begins there is the first one counted or not
counted under the new value.

9 Pass-through
==============

The pass-through carries the home agent's 544-bit memory-return bus from pt_in to pt_out in two
stages on fabric_clk. A beat on pt_in in cycle n is on pt_out in cycle n + 2. Both stages load in
every cycle, whatever the valid bit, and pass bits [542:0] unchanged. Bit 543 is the valid bit, and
the bus has no flow control. When pt_rst_n is low at an edge, both stages' valid bits are cleared
at that edge. A beat driven in the first cycle after the last such edge passes. pt_out[542:0] is
unknown until pt_in has been driven for two cycles.

10 Resets
=========

10.1 Core reset
---------------

The core logic takes its reset values at the third core_clk edge after core_rst_n falls, and
link_up, the grant valids and wb_valid are low from then on. The flits that the block was sending
can still show on agP_gnt_hdr and agP_gnt_data in the two cycles after that edge, and on wb_addr
and wb_data in the three cycles after it, with their valids low. From then on they are 0 until the
next flit. core_rst_n must stay low for at least two core_clk cycles. After core_rst_n rises, the
logic leaves reset after the fourth edge at which the port is high. Each bank registers the reset
once more at its port, writes its 128 sets in the next 128 cycles, and reports ready three edges
later, through its ready register, the switch's input register and the link_up register, which
holds the AND of the four banks. link_up therefore rises at the 136th core_clk edge after
core_rst_n rises (4 + 1 + 128 + 3), and the request credits of section 3.4 follow. AXI accesses are
held off only while the core logic is in reset, so software can watch STATUS during the sweep.

10.2 AXI reset
--------------

The AXI logic takes its reset values at the third axi_clk edge after axi_rst_n falls and leaves
reset after the fourth axi_clk edge at which the port is high. bvalid and rvalid fall when
axi_rst_n falls and stay low until the slave has a new response, so neither is high at an edge at
which the port is low, and a response that was waiting is dropped. axi_rst_n must stay low for at
least two axi_clk cycles. The hub resets its AXI master with it.

10.3 Pass-through reset
-----------------------

pt_rst_n is sampled at every fabric_clk edge (section 9).

10.4 First access after a reset
-------------------------------

The first access after each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - First access
   * - core_rst_n
     - a request in the cycle after the first request credit pulse, two cycles after link_up
       rises, and an AXI access in the first AXI cycle after the core logic leaves reset
   * - axi_rst_n
     - an AXI handshake in the first AXI cycle after the AXI logic leaves reset
   * - pt_rst_n
     - a valid beat in the first fabric_clk cycle after the reset, which passes

11 Where requests meet
======================

The cases in which requests meet on one address or resource are listed below with their outcome.
Every outcome follows from the decision table of section 5.1 taken in decision order (section 5.3),
unless the order is said to be free.

11.1 Two locks on one line
--------------------------

The first lock decided is granted if the line is not present and its set has a free way. Every
later lock joins the chain in decision order and is granted in that order. Locks from several
agents that reach one bank's arbiter in one cycle are ordered by its pointer.

11.2 Lock and release on one line
---------------------------------

If the holder's release is decided first and nobody waits, the line is written back and the lock
joins the chain of the pending line (row 3). The lock is then granted with GRANT, without data,
after the home agent has accepted the last beat. If the lock is decided first, it joins the chain
and the release hands it the line with GRANT_DATA. Both outcomes are correct, and the decision order
chooses between them.

11.3 Two releases on one line
-----------------------------

Only the holder's release is accepted. A release by any other agent gets NACK NOT_HOLDER and its
data is dropped. If that agent is the head waiter and the holder's release is decided first, the
agent becomes the holder and its release, decided later, is accepted. A second release by the
same agent, with no grant in between, gets NACK NOT_HOLDER.

An agent releases only a line whose GRANT or GRANT_DATA it has received. A release sent while its
own lock of the line still waits is taken as the release of whichever agent holds the line when it
is decided, so the block's answer is defined (NACK NOT_HOLDER, or an accepted release if the grant
was decided first) but the agent's view of the line is not.

11.4 Back-to-back requests to one line
--------------------------------------

Requests to one line decided in consecutive cycles have the outcomes that they would have with any
number of cycles between them. A lock that becomes the first waiter in one cycle is handed the line
by the holder's release in the next. Two forwarding releases back to back followed by a lock on the
first line leave the lock at the tail of the first line's chain. The block never stalls its
decisions for them.

11.5 One set
------------

A lock that misses takes a free way of its set, and which way is not visible at the ports. A line
stays in its way while it is HELD or WB_PENDING, so a fifth line in a set whose four ways hold other
lines gets NACK NO_WAY, and a later lock of it can succeed once a WB_DONE with no waiters has freed a
way. Locks of different lines of one set in consecutive cycles each see the ways taken before them.

11.6 Waiter entries
-------------------

The 128 waiter entries of a bank are shared by all its lines. A line's first waiter takes two
entries and each further waiter one. A grant to a waiter frees one entry, and the grant to the last
waiter frees two, so a chain that empties returns every entry it took. A lock that needs entries
sees only the frees of decisions two or more cycles before it (section 5.2). A lock decided in the
cycle right after a grant that freed the last entries therefore still gets NACK NO_WAITER, and one
decided a cycle later joins the chain. After 128 chains have each taken and returned their entries,
all 128 are free again.

11.7 Handoff lines
------------------

A release takes the lowest-numbered free handoff line when it enters the bank, and the line is
freed once its data has been read out or its release nacked. A freed line can be taken by the next
release from the following cycle, after both of its rows have been read, so the data of two
releases never mixes. Which handoff line a release uses is not visible at the ports.

11.8 One crossbar output
------------------------

Responses from several banks to one agent, or lines from several banks to the home agent, are
ordered by the output's round-robin arbiter, and a line holds the output for its two flits. The
order between responses of different banks and the order of the requests that caused them is
free. A line from one bank waits at least one cycle behind another bank's line on the same output.

11.9 Write-back and lock on one line
------------------------------------

A lock of a line whose write-back is pending joins its chain and is granted with GRANT after the
home agent has accepted the last beat, 10 cycles after at the earliest. If the WB_DONE and a lock
of the line are both waiting to be decided, the WB_DONE is decided first and frees the way, and the
lock is then decided as a lock of a line that is not present (row 6 or 7). In either order the lock
gets no data from the block, since the line is at the home agent. No agent is granted a line before
its write-back has been accepted.

11.10 A holder locking its own line
-----------------------------------

In the base revision a lock from the holder of a HELD line joins the line's own chain like any
other lock and takes waiter entries. When the holder later releases the line and its lock is at the
head, it is granted its own line back with GRANT_DATA and the data it released. An agent that waits
for that grant before releasing waits forever, which the agent must avoid. In the ECO revision the
lock gets NACK SELF_DEADLOCK, and the chain and the waiter entries are unchanged. The rule applies
only to a HELD line, so a lock of a WB_PENDING line by its last holder joins the chain in both
revisions. A lock from an agent that already waits on the line joins the chain again in both
revisions, unless in the ECO revision its earlier lock has been granted when the later one is
decided (section 5.4).

11.11 A release with late data
------------------------------

A release whose flit 1 is late waits in its ingress, and every later header of its port waits
behind it. The bank never sees the release before both flits are in, so its line is never forwarded
or written back before its data has arrived.

11.12 Resets in flight
----------------------

A core reset drops every request, response and line in the block and every lock. Requests sent
before link_up fell get no response. A line that the home agent had not fully accepted must be
discarded by it, and a line whose last beat was accepted stays written. An AXI access accepted
before the core reset completes on the AXI side, and whether its write lands before the registers
are reset is free.

An AXI reset abandons the access in progress, which gets no response, and whether a write whose
address and data were both accepted reaches its register is free. Directory traffic and the
registers are not touched.

A pass-through reset drops the beats in both stages. Beats driven after it pass normally.
