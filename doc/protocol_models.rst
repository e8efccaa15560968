============================
Rosemary-DIR protocol models
============================

1 Models
========

The lock protocol of the directory is checked by two Murphi models with the rumur model checker.
Both run at the smallest size at which requests collide, two agents and two lines that share one
set of one bank. Both check ownership, data, order and deadlock, and both treat a response that the
receiver's state does not expect as an error.

The message model (formal/dir_messages.m) holds the messages between the agents, the bank and the
home agent. Each agent has a request channel with separate header and data flits, credits and its
own view of link_up. The switch forwards a release to the bank only when both its data flits are
in. The bank decides one request at a time by the decision table of the interface specification
(section 5.1), on a directory, a waiter array with its linked chains and empty tail entries, and a
handoff buffer. Its response queue sends grants and nacks to the agents' grant buffers, and lines to
the write-back stage, which the home agent empties one line at a time. The switch keeps the address
of every line sent to the home agent and returns a write-back done for it, which the bank decides
ahead of every request. A core reset clears the block, drops link_up and loses the lines that the
home agent has not accepted. Each step of the model is one message, so it has no notion of cycles.

The pipeline model (formal/dir_pipeline.m) holds one bank cycle by cycle, with the stages I, Q, D,
W, F and O of the specification (section 6). Its registers and arrays follow the interface
specification (section 6.3) cycle for cycle, as listed below.

- The directory is read at the end of Q and written at the end of W. A read on the edge of a write
  returns the old data.
- D takes each way from the write being formed in W, else from the registered write of the cycle
  before, else from the SRAM data.
- The waiter array is read at the end of D for a pop and written at the end of W for an append. W
  takes the read entry from the registered waiter write when that write landed on the same edge.
- A pop completes its entry in W with the waiter read data, and the next decision takes that
  completed entry through the W bypass.
- Q issues a write-back done, else the oldest request, else a bubble, and issues only while the
  response queue has room for every item in D and W.
- The response engine takes the oldest response under the credit, read port and write-back rules.
  A line reads its two handoff rows in two cycles and frees its handoff line in the second.
- Waiter entries taken in D are seen by the next decision, and entries freed in W by the decision
  after it.
- A write-back counts as outstanding from the cycle its line is taken to the cycle its done is
  registered at the bank.

The switch, the agents and the home agent around the bank are reduced to what the bank sees. In
each cycle one request may enter I, the switch may return one response credit, and the home agent
may accept one line and return its done.

2 Sizes
=======

2.1 Constants
-------------

The full design has four agents, four ways of 128 sets, 128 waiter entries and 32 handoff lines in
each bank. The models keep two agents and two lines in one set, and reduce every other size to the
smallest that still reaches its limit. Each model runs at two sizes, and once more at the first
size with the self-deadlock rule of the ECO revision. The constants of each run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Constant
     - messages_1way
     - messages_2way
     - messages_eco
     - pipeline_1way
     - pipeline_2way
     - pipeline_eco
   * - agents, lines
     - 2, 2
     - 2, 2
     - 2, 2
     - 2, 2
     - 2, 2
     - 2, 2
   * - ways
     - 1
     - 2
     - 1
     - 1
     - 2
     - 1
   * - waiter entries
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
   * - handoff lines
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - request queue
     - 1 header, 2 flits an agent
     - same
     - same
     - 2, with I
     - 2
     - 2
   * - response queue
     - 1
     - 1
     - 1
     - 3
     - 3
     - 3
   * - done queue and outstanding write-backs
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - grant buffer or response buffer
     - 1 message an agent
     - same
     - same
     - 2 flits
     - 2 flits
     - 2 flits
   * - core resets
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
   * - holder locks its own line
     - yes
     - yes
     - yes
     - yes
     - no
     - yes
   * - release of a line not held
     - yes
     - yes
     - yes
     - yes
     - no
     - yes
   * - self-deadlock nack
     - no
     - no
     - yes
     - no
     - no
     - yes

2.2 Reasons
-----------

Two agents and two lines in one set are the fewest with which two requests meet on one line, two
lines compete for one set, and a line has a waiter. With two lines a lock can find its set full only
when the set has one way, so the 1way sizes reach NO_WAY. Two ways are needed for two lines held at
once, for two write-backs in flight and for the limit of outstanding write-backs. They also show
the lowest-free way select and the per-way bypass, which one way cannot. The ways of the design are
alike apart from their index, so with two lines a third or fourth way is never used.

Three waiter entries let a chain hold two waiters, the other agent and the holder's own lock, which
the order check needs. With two ways they are one short of two first waiters, each of which takes
two entries, so the 2way sizes reach NO_WAITER. One handoff line is reached as a limit by a release
of a line not held (1way) or by two releases (2way).

A response queue of three entries in the pipeline model is the smallest with which Q issues in
three consecutive cycles, so that a decision meets both writes in flight. The request queue of two
entries feeds it. A response buffer of two flits is the least that passes a line. One outstanding
write-back is reached as a limit at the 2way size.

2.3 Limits reached
------------------

Each run fails unless it reaches every item that its size can reach, by cover statements in the
models. The items are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Message model
     - Pipeline model
   * - lock refused with NO_WAY
     - 1way
     - 1way
   * - lock refused with NO_WAITER
     - 2way
     - 2way
   * - release refused with NOT_HOLDER
     - every size
     - 1way, eco
   * - request refused with BAD_OPCODE
     - every size
     - not modelled
   * - lock refused with SELF_DEADLOCK
     - eco
     - eco
   * - second waiter in a chain
     - every size
     - 1way, eco
   * - lock joins the chain of a line in write-back
     - every size
     - every size
   * - done grants the head waiter
     - every size
     - every size
   * - release hands the line on
     - every size
     - every size
   * - release waits for its flit 1
     - every size
     - not modelled
   * - every handoff line in use while a release waits
     - every size
     - every size
   * - write-back waits for the done of another
     - 2way
     - 2way
   * - grant waits for a grant credit
     - every size
     - not modelled
   * - agent still sending after a core reset
     - 1way, eco
     - not modelled
   * - Q issues a bubble for response room
     - not modelled
     - every size
   * - done waits while Q is blocked
     - not modelled
     - every size
   * - line waits for response credits
     - not modelled
     - every size
   * - header waits behind a line
     - not modelled
     - every size
   * - D takes a way from the write in W
     - not modelled
     - every size
   * - D takes a way from the previous write
     - not modelled
     - every size
   * - W takes a waiter entry from the write on the same edge
     - not modelled
     - every size

3 Checks
========

A line's contents are modelled as the line and a version bit that every holder's release inverts. A
release of a line that its agent does not hold carries contents marked as bad. The checks, and the
messages with which a failed check stops a run, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Rule
   * - ownership
     - No two agents hold one line. A grant goes only to an agent that waits for that line. A
       release is taken as the holder's only if its agent held the line when it sent it.
   * - data
     - A line handed on with GRANT_DATA carries the version of the last release in both beats. A
       write-back carries the same. A GRANT without data is given only when the home agent's memory
       holds the last released version.
   * - order
     - The models keep each line's waiters in the order in which their locks were decided, apart
       from the bank's chain. Every grant from a chain goes to the first of them, and the pipeline
       model also fails when a pop reads a free waiter entry.
   * - deadlock
     - In the message model every reachable state can reach one in which no request is open (a
       rumur liveness property), and no state is without an enabled step. In the pipeline model a
       drain starts from every reachable state: the agents stop locking, every holder releases as
       soon as the switch lets it, and the switch and the home agent take everything. Every open
       request must then complete within 64 cycles. The 1way size passes with 24 and fails
       with 22.
   * - unexpected message
     - A nack without a matching request, NOT_HOLDER for a holder's release, SELF_DEADLOCK without a
       lock sent while holding, and a write-back done for a line not in write-back are errors.
   * - structure
     - Every queue and buffer fails on overflow: request, response and done queues, grant and
       response buffers, write-back stage.

The liveness target of the message model also requires that the run's one core reset has
happened. A state before the reset must therefore reach a quiet state after it, and since the block
starts again from its reset state, every sequence from the start is checked after the reset too.

4 What the models leave out
===========================

The message model leaves out the following:

- other banks, the address hash and the crossbar arbitration between banks
- cycles and every latency, since each step is one message
- the flits of a grant and of a write-back, which move as one message each
- tags, since an agent has at most one lock open on a line, and counters, AXI4-Lite, the
  pass-through and scan
- a second core reset in one run, and the core reset at the 2way size
- a full done queue, since the home agent waits while the queue is full (decision M2)

The pipeline model leaves out the following:

- other banks and sets, so the set compare of the bypasses always matches
- the core reset and the clear sweep, which the message model and the testbench cover
- requests with an unknown opcode, whose nack changes no state
- the request and handoff credit loops: a request may enter I whenever the bank has room for it,
  which allows more arrivals than the credits do
- the switch and agent latency: an agent may send its next request in the cycle after its response
  leaves the bank, and the home agent may accept a line in the cycle after its flit 1 leaves
- the exact cycle of a release's flit 0 write, which the model makes one cycle early
- the waiter free list order: the lowest free entry is taken
- two forwarding releases in flight at once. They need two handoff lines at the 2way size, which
  takes 8.2 million states and 9.4 minutes, so the case is left to the testbench.

5 Runs
======

5.1 Commands
------------

make model builds each run from its model with the constants of section 2.1 changed by sed, in
build/formal. It compiles rumur's C output with -O2 -mcx16 and runs each checker on four threads.
make model-faults builds the fault runs of section 7 in the same way, one thread each, and fails
unless every one of them stops with its expected message.

The results of make model on a 15-core machine, four threads a run, are listed below. Each run
also compiles for about 20 s, and make model takes 13 minutes in all. make model-faults takes about
6 minutes, most of it compiling.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Run
     - States
     - Time
     - Result
   * - messages_1way
     - 547,694
     - 14 s
     - no error
   * - messages_2way
     - 3,572,987
     - 93 s
     - no error
   * - messages_eco
     - 495,258
     - 12 s
     - no error
   * - pipeline_1way
     - 2,465,254
     - 172 s
     - no error
   * - pipeline_2way
     - 3,296,957
     - 218 s
     - no error
   * - pipeline_eco
     - 2,085,706
     - 135 s
     - no error

5.2 Cutting down
----------------

The first message model, with two-entry ingress, grant and response queues and beats on the
write-back channel, had 58 million states and ran past five minutes, so those were cut to the
sizes of section 2.1. The pipeline model at the 2way size with releases of lines not held ran past
23 million states, so its 2way size leaves out those releases and the holder's own locks, which the
1way size covers. rumur's own liveness check of the pipeline model took 418 s after a 65 s search,
so the pipeline model checks deadlock by its drain instead.

6 Decisions
===========

Writing the models took the decisions listed below. Each one belongs in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - ID
     - Decision
   * - M1
     - A write-back stops counting as outstanding in the cycle its done is registered at the bank,
       not when the done issues from Q. Counting to the issue deadlocks (fault run pipeline_fault6).
   * - M2
     - The done queue needs no more entries than the limit of outstanding write-backs. A line
       that leaves the response queue gives Q an issue slot within two cycles, and Q issues a
       waiting done first, while a done returns at least four cycles after its line is taken. The
       pipeline model checks this with that shortest done loop. The message model has no cycles,
       so there its home agent waits while the done queue is full.
   * - M3
     - A release is the holder's when its agent holds the line at the decision. An agent must
       release only a line whose grant it has received. A release sent while the agent's lock of
       the line waits is taken as the holder's if the lock is granted first, and the line handed
       on is then that release's data. A run that lets agents do this fails the ownership check.
   * - M4
     - In the ECO revision a lock that the holder sends before releasing its line gets NACK
       SELF_DEADLOCK, even though the nack arrives after the release. The agent must take the nack
       as the end of that lock and expect no grant for it.
   * - M5
     - A line released but not yet accepted by the home agent when a core reset starts is lost.
       The home agent's memory keeps the last accepted line, and the first grant after link_up
       rises is a GRANT without data.
   * - M6
     - A core reset clears the switch's record of lines sent to the home agent and the top's
       write-back stage with the bank, so that no write-back done crosses a reset.
   * - M7
     - link_up stays low until every agent has seen it low, which the 128-cycle clear sweep
       ensures. Requests sent before an agent saw link_up fall are dropped.
   * - M8
     - The handoff line of a nacked release is freed in the release's W cycle, and that of a line
       taken by the response engine in cycle c is freed in cycle c + 1.
   * - M9
     - A waiter entry is taken from the free list at the lowest number in the models. The order of
       the free list is not visible at the ports, and the models pass with the order they use.

7 Counterexamples
=================

7.1 Fault runs
--------------

Each check was made to fail once by a fault that the constant FAULT switches on. make
model-faults repeats every run and checks its message. The faults and the shortest counterexamples
that rumur found are listed below. The pipeline runs count cycles from the first request's
arrival in I.

.. list-table::
   :header-rows: 1
   :widths: 15 20 29 20 16

   * - Run
     - Fault
     - Counterexample
     - Message
     - Bench case
   * - messages_fault1
     - the bank takes a release without comparing the holder
     - Agent 1 is granted line 1. Agent 0 releases line 1, which it does not hold, and the bank
       takes the release.
     - ownership: release taken from an agent that does not hold the line
     - errors, release_not_holder
   * - messages_fault2
     - the switch forwards a release with flit 0 only
     - Agent 1 holds line 1 and releases it, and the bank takes the release before flit 1. The
       write-back's second beat is empty.
     - data: write-back is not the line released
     - errors, late_flit_writeback
   * - messages_fault3
     - a release with no waiter frees the way at once, with no write-back pending state
     - Agent 1 releases line 1, and agent 0's lock finds the way free and is granted without
       data before the home agent has the line.
     - data: line granted before its write-back reached the home agent
     - writeback, lock_during_writeback
   * - messages_fault4
     - an append puts the new waiter at the head of the chain
     - Agent 0 waits for line 1 behind holder agent 1, and agent 1 then locks its own line. Agent
       1's release grants agent 1 first.
     - order: waiter granted out of chain order
     - contention, holder_relock_order
   * - messages_fault5
     - an agent returns no grant credits after link_up rises
     - After a core reset both agents lock, and the bank can send no grant.
     - deadlock
     - reset_core, grants_after_reset
   * - messages_fault6
     - a write-back done survives the core reset
     - Agent 1 releases line 1, the core reset comes while its line is at the home agent, and the
       done reaches a swept directory.
     - unexpected message: write-back done for a line that is not held
     - reset_core, done_across_reset
   * - pipeline_fault1
     - no waiter array bypass
     - Agent 1 holds line 1. Agent 0's lock is in I in cycle 5 and agent 1's release in cycle 6.
       The lock becomes the first waiter in cycle 7, and the release's waiter read, on the edge of
       that write, returns the free entry.
     - order: waiter read returned a free entry
     - contention, append_then_release
   * - pipeline_fault2
     - no bypass from the write in W
     - Locks of line 1 from agents 1 and 0 are in I in cycles 0 and 1. The second is decided
       without the first's write, and both are granted.
     - ownership: line granted while another agent holds it
     - contention, locks_adjacent
   * - pipeline_fault3
     - no bypass from the previous write
     - Locks of line 1 from agents 1 and 0 are in I in cycles 0 and 2. The second is read on the
       edge of the first's write, and both are granted.
     - ownership: line granted while another agent holds it
     - contention, locks_one_apart
   * - pipeline_fault4
     - Q counts only the response queue, not D and W
     - The switch keeps the response credits after two responses, and Q keeps issuing. The fourth
       response finds the three-entry queue full.
     - response queue overflow
     - limits, response_queue_full
   * - pipeline_fault5
     - a handoff line is freed when its response is formed in W
     - Agent 1 releases line 1 with no waiter. While the write-back waits in the response queue,
       agent 1's release of the line it no longer holds takes the same handoff line and overwrites
       row 0.
     - data: line handed on is not the line released
     - writeback, release_again_in_writeback
   * - pipeline_fault6 (2way)
     - a write-back counts as outstanding until its done issues from Q
     - The response queue holds a write-back of line 0 and two nacks. The write-back waits for the
       count, which waits for line 1's done, which waits in the done queue for response room.
     - deadlock: a request is still open after the drain
     - writeback, writeback_limit_drain

Each bench case drives its counterexample at the block's ports with the design's full sizes, and
prints "CASE name pass" when it ends without a failed check. Besides the cycle compare with the
reference model, the bench's own checks apply in every case: one holder a line, grants in chain
order, line data handed on and written back unchanged, no grant before the line's write-back has
been accepted, credit accounting on every port, and a drain in which every request is answered
and every credit returns. Each case also checks the outcome that its fault broke, as listed below
where the case differs from the model's trace.

- The pipeline cases place their requests in I in the model's relative cycles. A lock driven on
  its port in cycle n is in I in cycle n + 2, and a release in cycle f + 2, where f is the cycle of
  its flit 1. append_then_release also checks that the line reaches agent 0 ten cycles after the
  release's flit 1, and the two lock cases that the second lock waits until the holder's release
  hands it the line.
- The switch's ingress holds a release until both flits are in, so a release with flit 0 alone
  cannot reach the bank. late_flit_writeback sends flit 1 twenty cycles late and checks that the
  write-back carries both beats and starts eleven cycles after flit 1.
- An agent cannot hold back response credits. response_queue_full stops them through an agent
  that withholds its grant credits, runs in every bank, and counts the requests that the switch
  buffer, the response queue, the request queue and the ingress units take.
- release_again_in_writeback holds the write-back in the response queue behind four lines that
  await their done, and checks the nack, the line's data and the order of the write-backs.
- writeback_limit_drain lets four lines await their done while the fifth write-back heads a
  response queue that seven nacks fill, so Q issues nothing until the dones lower the count.
- grants_after_reset locks one line from agents 0 and 1 in the first cycle after link_up. The
  first lock is granted nine cycles later, the second after the holder's release.
- done_across_reset drops core_rst_n in the cycle in which the home agent accepts the line's last
  beat, so the done is inside the block when the reset acts. After link_up a lock that waits on
  another line's write-back must be granted ten cycles after that line's last beat, and the first
  line must be free.

7.2 Counterexamples of the design
---------------------------------

The models found the three counterexamples below while they were written. None is a fault of the
design as it stands, and each one led to a decision of section 6.

The message model at the 2way size first overflowed its one-entry done queue. Agent 1 released
line 1 and then line 0, with no waiters. The done of line 1 came back while the write-back of line
0 filled the one-entry response queue, so the done could not be decided. The write-back then left,
because the done had already lowered the outstanding count, and its own done came back to the full
done queue. The model has no cycles, so nothing kept the first done waiting for less time than the
round trip of the second. The pipeline model, with the cycle rules, cannot reach this state
(decision M2).

The first ECO runs of both models stopped with "unexpected message: self-deadlock nack". Agent 1
held line 1, locked it and released it before the nack came back, so the nack found the agent
waiting and no longer holding (decision M4).

A run of the message model that let an agent release a line that it waits for stopped with
"ownership: release taken from an agent that does not hold the line". Agent 1's lock was granted
at the bank, and its release, sent before the grant arrived, was taken as the holder's
(decision M3).

The bench cases of these counterexamples are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Counterexample
     - Decision
     - Bench case
   * - done returns to a full done queue
     - M2
     - writeback, done_queue_full
   * - self-deadlock nack after the release
     - M4
     - self_deadlock, nack_after_release (ECO revision)
   * - release sent while its own lock waits
     - M3
     - errors, early_release

done_queue_full lets four lines await their done with a lock queued on each, and fills the
response queue with eight more write-backs, so that the dones arrive while Q issues nothing and
wait in the done queue. early_release sends agent 1's release one cycle after its lock of a free
line, and again while its lock waits behind agent 0, and checks that the release's data is written
back. The self-deadlock nack exists only in the ECO revision, so its case, nack_after_release, is in the
ECO revision's testbench, which eco/dir_tb.patch adds and make eco-bench runs.

7.3 Rules left open
-------------------

The decision table and the cycle rules of the interface specification (sections 5 and 6) were
found sound at the model sizes, and no rule had to change. They left three points open, which
decisions M2, M3 and M4 settle. They do not say why the done queue cannot overflow, nor that an
agent must not release a line while its own lock of it waits. For the ECO revision they do not say
that the self-deadlock nack may arrive after the agent has released the line.
