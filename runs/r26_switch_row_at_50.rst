======================================
R26 Switch row at its 50% utilization
======================================

1 Run
=====

The switch's starting utilization is 50%, and the die's area goal (at most 71,500 um2) follows
from it. Three attempts at 50% were placed and globally routed from R23's synthesized switch,
each in a folder of its own at four threads, and judged by the global router's overflow after
ten rounds (flow/lib/congestion.tcl) and by the placed timing at SS (flow/lib/timing.tcl). The
arithmetic of section 8.4 of the specification came first: at least 2,604 wires must cross the
row's centre line however its units stand, against 3,030 usable horizontal tracks at 62.9 um
(86%) and 1,720 on M4 and M6 (151%).

Every attempt used core_utilization 50.0 in place of 30.0, which gives a row of 275.016 x
62.894 um at 50.5%. The R08 pin plan did not fit at that height. With each port's requests and
grants in quarters of its half, the pin placer stopped::

    [WARNING PPL-0097] The max contiguous slots (33) is smaller than the group size (56).
    [ERROR PPL-0107] Invalid pin placement.

so each port's 681 pins were given its whole half of the end, with no order inside it. Even so,
18 of port 0's request pins went round the corner onto the north edge.

Attempt 1 kept R08's arrangement at that height. The placer was free to set the crossbar as one
mass in the middle, with routability-driven spreading at a density of 0.45.

Attempt 2 placed the units by data flow. Every cell was given to a unit, the registers by name
and each gate by the one unit whose registers it drives, or else whose registers drive it. That
left 3,491 of 39,149 cells unassigned. Fences then held each port's ingress and grant unit at its
end, each bank's request and response units under that bank's pins, and the write-back unit
beside bank 2's. They were filled to 66% at a placement density of 0.70. With the 5 um soft
blockages along the bank edges in place, the placer took a negative target density for every
fence (``Automatically adjusting to uniform density -0.6000``) and diverged (GPL-0305), so those
blockages were left out in this attempt.

Attempt 3 let the top's channels carry part of the crossing. Of the nets from port 0's and port
1's ingress units to the east banks' request units, 256 each were cut at the switch's edge. Each
cut net got an output pin west of the bank pins and an input pin east of them, on the north edge
for port 0 and the south edge for port 1, as a top-level wire in each channel would join them.
That takes 512 of the 2,604 crossing wires out of the row and uses 78% of each channel's usable
M4 and M6 tracks.

2 Result
========

The figures of the three attempts are listed below. Timing is the placed report at SS in the
functional mode, with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Attempt 1, R08 arrangement
     - Attempt 2, data-flow fences
     - Attempt 3, 512 wires in the channels
   * - utilization at the floorplan
     - 50.5%
     - 50.5%
     - 50.5%
   * - placement
     - legal, 49,180 cells, 57.8%
     - global only, detailed placement failed on 120 cells (DPL-0036)
     - legal, 49,839 cells, 57.7%
   * - overflow, M2 / M4 / M6
     - 53,494 / 32,196 / 6,320
     - global route stopped (GRT-0229)
     - 19,563 / 11,757 / 3,701
   * - overflow, total
     - 92,644
     - \-
     - 35,378
   * - horizontal usage, M2 / M4 / M6
     - 99.5% / 94.4% / 86.9%
     - \-
     - 90.5% / 90.2% / 85.6%
   * - WNS, ps
     - -116.0
     - \-
     - -99.0
   * - TNS, ps
     - -10,453
     - \-
     - -16,667
   * - hold, ps
     - +3.8
     - \-
     - +3.9

The vertical layers stay near half used (M3 76%, M5 45% in attempt 1), and the overflow is
almost all on the horizontal ones, over the middle third of the row, where the crossing wires
meet the bank units' own nets (pictures below). This is the arithmetic's shortfall. In attempt
3 the channels took 512 wires out of the row, which leaves 2,092 at 69% of its usable tracks,
and the overflow fell by 62% but stayed at 35,378.

In attempt 2 the fences held the units where the data flow puts them. The global router then
stopped on the globally placed database, with one routing cell's usage at the counter's ceiling::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (343, 5) usage=65535 limit=2600

The fences' port and repair buffers found no legal site beside their pins (DPL-0036 on 120
cells, with the fences exclusive and again with them inclusive). Section 8.4 gives the reason
the fences cannot help. The centre line carries the same 2,604 wires, and each quarter line now
carries the four banks' response buses toward the ends (1,914 wires against 1,312).

.. image:: dir_switch_50_attempt1_congestion.png

.. image:: dir_switch_50_attempt2_global.png

.. image:: dir_switch_50_attempt3_congestion.png

The worst placed path of attempt 1 runs from the grant unit's header count (u_agent_grant1.
hdr_count_q[3]) through four repeaters to the grant data register. Its wire crosses the crowded
middle, with 118.8 ps in one BUFx2 stage.

3 Decision
==========

All three attempts miss by a wide margin, and none came near 0 overflow with setup within 5% of
the period. The cause is the track count of section 8.4: with two agents and two banks on each
side of the centre line, 2,604 wires cross it whatever the placement or the multiplexer split,
and a row of 62.9 um has 3,030 usable horizontal tracks there. For the crossing to take the
share that the routed 103.2 um row gives it (52%), the row must be about 104 um tall. The switch
therefore keeps its 103.2 um row at 30.4%, which stands in signoff/pending under check-floorplan.
The die keeps its 339.528 x 282.940 um outline (96,066 um2) against the 71,500 um2 goal, which
stands under the top's goals. Closure goes on with that row.

Not run: a route of any attempt, a clock tree at 50%, and a change of the switch's ports that a
real channel route (attempt 3) would need. The unit assignment, the fences and the cut nets of
attempts 2 and 3 were scripts of this run's folders and are not part of the flow.
