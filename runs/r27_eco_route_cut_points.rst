==========================================
R27 ECO route: wire cut points on flop pins
==========================================

1 Run
=====

Every level ends with a scripted ECO stage on its routed database (flow/lib/eco.tcl). On the bank
and the switch its incremental detailed route stopped on a pin without an access point, and the
stage fell back to routing a wider set of nets again::

    [ERROR DRT-1231] Pin u_queue.done_entries\[3\]\[31\]$_DFFE_PP_/SE does not have access point
    eco: detailed_route stopped (DRT-1231); 344 nets within 2.0 um routed again
    [ERROR DRT-1231] Pin rsp_addr\[41\]$_DFF_P_/D does not have access point

The bank then ended at 275 router violations and the switch, after routing every signal net again,
at 1,995 (R23).

2 Cause
=======

The failing pins are not next to anything that the ECO changed. The bank's ECO changes one cell, a
BUFx24 from the slew repair, about 48 um from both failing flops, and neither failing net was among
the nets whose wires the ECO removed. On the switch the nearest changed cells stand 17 and 31 um
from its failing flops. The pins' access points are the same in the routed database and in the
ECO's output.

The detailed router cuts each wire where one of its tiles ends, which is always on a global-route
cell line, and the routed database keeps those cut points. The SE and D pins of SDFHx1 carry an M2
bar about 1 um long, and a cut can fall on that bar beside the pin's access point. The ECO's
router lays its tiles on the same lines, finds the cut end on the pin in a tile that holds none of
the pin's access points, and stops. Every failing pin fits this, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin
     - Cut point (M2, x)
     - Access point (x)
     - Tile
   * - bank ``u_queue.done_entries[3][31]``/SE
     - 91,770
     - 92,745
     - first pass
   * - bank ``rsp_addr[41]``/D
     - 88,920
     - 88,929
     - third pass
   * - switch ``u_ingress1.data_entries[648]``/D
     - 17,100
     - 17,109
     - third pass
   * - switch ``u_ingress2.data_entries[402]``/SE
     - 236,550
     - 236,547 or less
     - third pass

Routing more nets round the failing pin did not clear the violations that followed.

3 Fix
=====

Before its route the ECO stage now finds every net with a wire point exactly on a global-route cell
line inside one of its own pins' shapes, away from that pin's access point, and removes those nets'
wires with those of the changed nets. They are routed again on their stored guides. It prints
``eco: N nets cut on a pin routed again``, and ``reports/eco.txt`` gives the router's own violation
count (the stage stops if the router wrote no report). The check finds 30 such nets on the bank's
routed database and 57 on the switch's, every net named in the errors among them. The wider
reroutes stay as a guard.

4 Result
========

The bank's ECO stage was run again with the fix from its routed database of R23, at four threads,
first in a folder of its own and then in the build (16 minutes). The figures before and after are
listed below, on the flow's extraction at both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Route stage
     - ECO of R23
     - ECO with the fix
   * - DRT-1231 stops
     - \-
     - 2
     - none
   * - router violations
     - 0
     - 275
     - 0 (854, 59, 25, 1, 1, 0 by pass)
   * - setup, hold at SS, ps
     - +45.0, +18.2
     - +44.9, +18.2
     - +44.9, +18.2
   * - setup, hold at FF, ps
     - +275.8, +6.2
     - +275.8, +6.0
     - +275.8, +6.0

``make dir_bank-finish`` rebuilt the bank's ECO and finish stages in the build with the fix (the
flow of commit 7fe7167), and ``signoff run signoff/dir_bank.toml -j 4 --record`` judged the new
final database: ``SIGNOFF PASS dir_bank: 27 passed``, setup +44.9 ps at SS (R23: +41.4 ps), hold
+6.0 ps at FF, routing 0 violations and 0 shorts, IR 1.43% VDD and 1.29% VSS, power 72.03 mW.

The switch's ECO stage was then run again with the fix in the build. Its route no longer stopped
on a pin and routed only the changed and cut nets (217 cells new or resized, 57 nets cut on a pin,
429 nets routed again), but it began at 13,342 violations after the first pass, as R23's did.
Its router then converged on its own: 13,342, 2,134, 1,574 ... 23, 4, 4 and 0 violations, in
about 40 minutes at ten threads (R23: every net routed again, 1,995 left after 94 minutes). On the
flow's extraction the switch reads setup -83.5 ps and hold -1.9 ps after the ECO (R23: -90.1 ps
and -0.9 ps), with the same two crossbar pins over the slew limit (625 ps on ``_48284_/C2`` and
``_44440_/B1``). ``signoff run signoff/dir_switch.toml --only routing,slack,electrical -j 6`` on
the new final database gave::

    PASS  routing      6 of 6 items passed
    fail setup/func/SS: -0.083543 ns (at least 0), u_ingress1.hdr_count_q[1]$_SDFF_PN0_/QN to bk2_req_data[191]$_DFF_P_/D; 970 of 32316 endpoints miss, by 19.53 ns in all
    fail slew/func/SS: 8 pins over; worst _48284_/C2 0.6252 ns (at most 0.32), _44440_/B1 0.6252 ns (at most 0.32)

Hold passes at every corner (+0.49 ps at worst). The rest of the switch's sign-off was not run on
this database.

Not run: the top's ECO stage with the fix, and the switch's full sign-off. The check handles the four usual orientations and stops on any other, and
looks at cell pins only, not at the level's own ports.

5 Repeat of the switch's global route
=====================================

R23's switch route did not repeat R22's from what was taken to be the same global route. To find
the first stage that differs, the switch's global-route stage was run again from R23's clock-tree
database (build/dir_switch/4_cts.odb) at the same ten threads, in a folder of its own. Its
database is byte for byte the same as R23's 5_1_grt.odb (``cmp`` finds no difference), and its
log differs only in times and memory. The global route and its repairs therefore repeat exactly.
The detailed route was not run twice from one database here (it needs about 30 GB for 85
minutes), so whether the router itself or the stages before the clock tree gave R22's and R23's
difference is still open.

