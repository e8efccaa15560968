=======================================================================
R25 The AXI enable register, flat timing's port reference, hold budgets
=======================================================================

This run looked at three things left open by R23: why flat timing and the top's own sign-off
run disagree on the shift hold of ``axi_clken_q``, why that register stands in a window of a few
ps, and the hold side of the partition port budgets. The analysis used sta and openroad on R23's
databases in ``build/``, read only. The top was built again from its placed database of R23 in a
folder of its own, with the partitions' finished views and databases copied beside it.

1 Flat timing against the top's own run
=======================================

In R23's flat session ``axi_clken_q`` missed shift hold by 51.1 ps at SS, where the top's sign-off
run read +6.6 ps. Both time the same path, from the ``axi_clken`` port through ``input3134`` and
``mend_hold10709`` to the register's D pin: the data path (52.9 ps) and the capture clock
(478.0 ps late) are the same in both. Only the input's reference differs. The SDC counts port
budgets from the register nearest the mean clock arrival (``at_mean_arrival``). Sign-off reads the
top with the partitions as macros, so the mean is that of the top's own registers, and it chose
``wb_data[18]$_DFFE_PP_/CLK`` at 442.9 ps (early). The flat session took the mean over every
level's registers, the register files' clock pins included, since sta has no database from which
the reference procedure could tell the macros. It chose ``u_bank0/u_handoff0.u_macro/rclk`` at 385.2 ps, 57.7 ps
earlier, which is the whole gap. At FF the same cause gave -26.1 ps against sign-off's -0.7 ps.

The flat session is the wrong one. The port budgets are the top's contract with the hub, counted
from the top's own registers as sign-off counts them, and flat timing is there to judge the paths
that no single level sees, not to move every port's budget. The scan link does not enter into it:
the register's scan input comes straight from ``u_writeback.queue[0][209]``'s QN, a register on
the common edge, and had +71.3 ps of hold at SS and +29.4 ps at FF in both the flat session and a
session of the top alone.

``scripts/flat_timing.tcl`` now reads the SDC first in a session of the top's netlist alone, the
partitions as empty boxes, and writes it out with its reference pins resolved
(``write_sdc``); the flat session reads that file, and ``scripts/flat_timing`` prints the
reference register of each clock. A top session that writes no constraints fails the item. The
case ``tests/cases/flat_timing/unresolved`` (budgets against a virtual clock) was run by hand
and fails as it should::

    func   slow  setup the top's own session wrote no constraints: Error: dir_top_func.sdc, 16 hub_clk is a virtual clock and reaches no register
    FAIL 4 of 4 items

The stand-in cases of ``check-flat-timing-selftest`` were run by hand in the functional mode
only: ``flat_good`` passes and ``flat_heavy_output`` fails as before. The self-test target in
``scripts/checks.mk`` does not yet list the new case.

The check on R23's finals, before and after the change, is listed below (``scripts/flat_timing``,
outputs in a scratch folder).

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Mode, corner
     - Check
     - Before
     - After
   * - func, SS
     - hold
     - +7.40 ps
     - +9.06 ps at ``axi_clken_q``, from ``u_writeback.queue[2][280]`` (sign-off's reference)
   * - func, FF
     - hold
     - -13.14 ps, TNS -1,571 ps, ``u_switch/u_bank_response2.in_data_q[44]``
     - the same (a path between partitions, section 3)
   * - shift, SS
     - hold
     - -51.14 ps at ``axi_clken_q``
     - +9.06 ps at ``axi_clken_q``
   * - shift, FF
     - hold
     - -26.06 ps at ``axi_clken_q``
     - -10.43 ps, TNS -32.2 ps, ``u_switch/u_bank_request0.hoff_credit_q`` (from a bank)

Setup does not change: -90.14 ps at SS inside the switch, as in R23.

2 The AXI enable register's window
==================================

The register samples ``axi_clken``, whose budget is 900 ps of the 1,111 ps core period against
the mean arrival. R23's sign-off at SS gives the window, in which setup (+6.6 ps) and hold
(+9.1 ps) of the same corner share 15 ps:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (R23, sign-off, func, SS)
     - ps
   * - period less the input delay
     - 211
   * - setup and hold uncertainty
     - -38
   * - setup (25.3) and hold (3.3) time
     - -29
   * - data path, slow (54.7) less fast (53.0)
     - -2
   * - reference register, late 514.0 less early 445.3
     - -69
   * - ``axi_clken_q``, late 478.0 less early 419.6
     - -58
   * - setup and hold slack together
     - 15

Both clock paths are some 480 ps long, share only the root and get no common-path credit, since
OpenSTA credits none to an input's reference pin. Their early and late arrivals differ by 13 to
14%, the 5% derates and the slews. No placement of the register, chain order or lockup latch acts
on this path: the scan link is healthy (section 1), and the failing check is on the D pin, which
sign-off times in shift mode as well. At FF the window is wide (setup +80 ps), but hold needs a
lead over the mean that the tree did not keep: with low-threshold delay buffers the lead shrank
from 30.8 ps at SS to 23.2 ps at FF (sign-off's port-skew items), and FF hold was +1.0 ps (func)
and -0.7 ps (shift).

The structural change is the register's own delay chain. Ten-stage chains in sta show that
``BUFx2_ASAP7_75t_R`` keeps 0.51 of its SS delay at FF and ``BUFx4_ASAP7_75t_L`` 0.59, at about
the same delay at SS (23.2 and 24.2 ps a stage), so a regular-threshold chain keeps the register's
place at SS and clocks it some 20 ps earlier against the mean at FF. ``flow/dir_top/cts.tcl``
builds that chain (``leaf_masters``, aim 45 ps in place of 40), and ``flow/dir_top/hold.tcl``
keeps the hold repair off the register's data nets and, at each stage, swaps buffers of the chain
between the two thresholds while that raises the smaller of its setup and hold slacks
(``centre_enable``). A first trial had the chain and no repair on the data nets: at the global route
the register read +39.6 ps of setup and -30.8 ps of hold at SS with +6.4 ps at FF, because the
regular-threshold chain widens the early and late spread at SS by about 7 ps and the lead had
moved 23 ps since the tree stage. That is why the swaps came in, and why ``mend_hold`` may again
put a buffer on the pin after them. On the ECO's extracted wires the swaps raised the register's
smaller slack from -18.7 to +8.4 ps, against +1.0 ps (hold at FF) on R23's final top; this is the
flow's two-corner figure, not sign-off's. The ECO left five of the eleven chain buffers at the low
threshold, which gives back part of the lead at FF; the trial's FF hold is not known yet.

The trial top was built from R23's placed database (``3_place.odb``) in a folder of its own with
this flow, copies of R23's partition views and databases beside it. Its build folder's stage
hashes showed that only the top's tree, global-route and ECO stages had new inputs. The tree and
global-route stages ran at two threads, the rest at six. The register's figures in the flow's
two-corner sessions are listed below; each stage's line gives the smaller of its setup and hold
slacks before and after ``centre_enable``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - tree
     - one swap, -18.0 to +6.4 ps; the stage's hold worst -16.5 ps elsewhere (placement estimates)
   * - global route
     - one swap each round (-24.1 to +5.9 ps, then +0.3 to +5.6 ps after the other hold repairs);
       the stage: setup +5.6 ps, hold +5.1 ps, 19,240 cells, 3.1% SLVT
   * - detailed route
     - 8,417 violations after the first pass, 0 at the end
   * - ECO
     - before: setup -17.1 ps, hold -18.7 ps (the register); four swaps, five of the eleven chain
       buffers low-threshold, -18.7 to +8.4 ps; 87 cells new or resized, 2,095 nets routed again;
       the route stopped on DRT-1231 (``u_writeback.queue[1][205]/SE``), and
       every signal net was routed again; that route did not end (section 4), so the trial has
       no final figures

On R23's final top the same register read, in a session of the top alone on the flow's parasitics
(sign-off's in brackets): setup +10.1 ps (+6.6) and hold +10.6 ps (+9.1) at SS, hold +0.7 ps (+1.0)
at FF, with a lead of 29.9 ps over the mean at SS and 22.6 ps at FF.

3 Hold budgets between partitions
=================================

Every partition input took 0 as its minimum input delay against its own mean, while the
specification lets the partitions' trees stand 50 ps apart. R23's sign-off runs at FF give the
least clock-to-pin of a registered output against its partition's mean, hold uncertainty
included: +40.0 ps on the switch (``ag2_gnt_data[6]``) and +52.6 ps on a bank (``rsp_data[141]``).
Each output between partitions therefore keeps its data 30 ps (a minimum output delay of -30 ps),
and the receiver sees it change as early as 30 - 50 + 0 = -20 ps (the channel's least delay taken
as 0), its minimum input delay. The receiver repairs that hold. Ports that face the top keep 0,
because the top times those paths through the partitions' views. The derivation and the table are
in the specification's section 10.3.

The changes to ``constraints/dir_bank_*.sdc``, ``constraints/dir_switch_*.sdc`` and
``signoff/dir_bank.toml``, ``signoff/dir_switch.toml`` were written and read, but are not in the
tree, since they rebuild both partitions and the bank's database was the base of the functional
ECO in progress. ``signoff validate`` read the changed configurations. Read in sta on R23's final partitions at FF, the patched constraints give a worst
hold of -13.2 ps on four of the bank's 358 request inputs and -3.1 ps on six of the switch's 1,296
bank inputs, which their own hold repair would take. The outputs keep +22.6 ps (bank) and +15.9 ps
(switch) against -30 ps.

R23's flat session shows far more skew between the partitions than the 50 ps of the budgets. At
SS the banks' registers arrive at 392.8 to 413.0 ps (means) and the switch's at 606.8 ps, at FF
242.7 to 260.2 and 374.5 ps. The banks' own trees are 147 ps long and the switch's 374 ps (SS,
from the top's buffer at each clock pin to the registers' mean), and the top feeds all five
clock pins from one common buffer, balancing only their mean against its own registers. The hold
misses of section 1 between the banks and the switch (-13.1 ps func FF, -10.4 ps shift FF) come from there. The budgets above
do not cover that skew; the top's tree would have to delay the banks' clock pins by about 190 ps
at SS, which raises the top's own registers and narrows the AXI window of section 2.

4 Not run
=========

- The trial stopped during its ECO stage's route, which had fallen back to routing every signal
  net after DRT-1231 (the cause is in R27), so it has no final database. No sign-off run was made
  on it; its figures are the flow's own. The chain and the swaps stand in the top's flow for its
  next build, unproven at sign-off.
- The flat check and a session of the top alone on the trial's final database were not run,
  since its ECO route had not ended.
- The partitions were not rebuilt with the hold budgets.
- The skew between the banks and the switch is not fixed.
