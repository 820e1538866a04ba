===================================
Run 14: the frozen RTL routed clean
===================================

Run 14 routes the frozen RTL (23c6207) with the power grid of run 09b, the scan restitch with a 10 ps arrival
window (``SCAN_ARRIVAL_BIN``, run 13) and without the double-spacing rule on the roots of the gated subtrees. It was
started as ``make signoff`` in a clean checkout of 85fcb58 on 8 threads. Before the tree step the checkout was
brought to 50fbf47, which changes a comment only. The session that started it ended during global route, and
``make resume-signoff`` continued from the tree database (``4_cts.odb``) in the same checkout, brought to 91177c2
first. The commits from 85fcb58 to 91177c2 change no input of synthesis, floorplan, placement, tree, route or ECO.

Tree step
=========

The tree step gave the same figures as the trial of run 13 (bin10f): the SRAM clock pins from -18.6 to +4.7 ps
against their stage's registers, all 212 axi_clk flops behind the two lockup latches (76 in chain 3 and 136 in
chain 4), and the core_clk sinks from 302.2 to 374.9 ps after the second sizing pass (placement parasitics). The
910 root nets of the gated subtrees lost the double-spacing rule, and the 8 nets of the two main trees kept it::

   cts_post: double-spacing rule taken off 910 gated subtree nets

.. list-table:: Hold endpoints below the 10 ps margin, both corners (``reports/hold_classes_driver_order.txt``)
   :header-rows: 1

   * - class
     - below 10 ps
     - negative
   * - scan hop, same clock driver
     - 0
     - 0
   * - scan hop, between drivers
     - 1,016
     - 249
   * - scan hop, between core_clk and axi_clk
     - 0
     - 0
   * - scan hop, from a port
     - 4
     - 3
   * - SRAM inputs
     - 1,553
     - 1,547
   * - ports
     - 426
     - 416
   * - functional, flop to flop
     - 1,713
     - 595
   * - all
     - 4,712
     -

Hold repair in the tree step inserted 4,533 delay cells (``HB4xp67``), counted in ``4_cts.odb``. The repair's own
line ``Inserted 1665 hold buffers``, which this record and the README first quoted, gives only its last pass.

Global route
============

Pin access and global routing took 27 minutes, with no overflow (M2 at 31% and M3 at 26% usage) and 479,130 um
of wire (run 12: 541,317 um). Repair ended at setup +8.3 ps and hold +9.3 ps against the 10 ps margin, with 655
hold buffers for 617 endpoints (run 12: 1,145) and no antenna violation.

Detailed route
==============

Detailed routing converged in its 4th pass, 84.5 minutes after pin access (99 minutes in all, 8 threads, 26.5 GB
at the peak), with 370,481 um of wire and 629,519 vias:

.. list-table::
   :header-rows: 1

   * - iteration
     - run 12 violations
     - run 12 time
     - run 14 violations
     - run 14 time
   * - 0th
     - 21,243
     - 74 min
     - 18,880
     - 32 min
   * - 1st
     - 2,546
     - 120 min
     - 1,731
     - 33 min
   * - 2nd
     - (1,785 at 70%, killed)
     - (54 min)
     - 747
     - 14 min
   * - 3rd
     - 
     - 
     - 13
     - 5 min
   * - 4th
     - 
     - 
     - 0
     - 0.1 min

The 0th iteration left nearly as many violations on M2 as in run 12 (eolKeepOut 4,842, recheck 4,015, short
1,874), but ran in less than half the time, and every later pass converged quickly::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    198      0     56      0     51      0      1      0
   EOL                  0      0    878      0    137      0    126      0      5      0      1      0      0
   Metal Spacing       40      0    444      0    838      0     67      0     18      0      7      0      0
   Recheck             35      0   4015      0   2516      0    483      0    107      0     55      0      2
   Short                0      1   1874     83    419     12    138     24     40     20    134      5      3
   eolKeepOut           0      0   4842      0    522      0    648      0     30      0      3      0      0

Two inputs of the router changed from run 12: the shorter scan wiring and the 910 nets without the double-spacing
rule. Run 13's router, with the shorter scan wiring alone, was no faster in the first half of its 0th iteration, so
the double-spacing rule on the subtree roots is the likely cause of the slow route. No route with only the rule
removed was made to separate the two.

The final report of the routed database (``6_report``, before the ECO) read setup +21.2 ps and hold -4.7 ps.

First ECO pass
==============

The ECO on the routed database (``make eco``, ``FLOW_VARIANT=base_eco``) buffered 84 input ports, split 8 clock
nets whose register clock pins read over 52 ps at SS by cloning their drivers, inserted 106 hold buffers for 103
endpoints and resized one cell for setup, then rerouted 828 nets. Its detailed route ended with 0 violations after
47 minutes (28.2 GB at the peak)::

   eco: 8 clock nets with pins over 52 ps, 8 drivers cloned
   [INFO RSZ-0046] Found 103 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 106 hold buffers.
   eco: 828 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of the first pass
==========================

``signoff run`` on ``base_eco`` (``runs/14_signoff_eco1.txt``) passed 27 checks, among them the four classes that
were open after run 06: clocks (register clock-pin slew 59.7 ps at TT against 60 ps, core_clk port skew 23.3 ps
against 41.7 ps), ir (VDD 1.47%, VSS 1.84%), rtl and drc. It failed on slack, by one hold endpoint at FF in both
modes::

   FAIL  slack        34 of 36 items passed, 301 s
           fail hold/func/FF: -0.000851 ns (at least 0), g_stage[1].u_stage.u_window.u_window_row.g_slice[2].bits[7]$_DFF_P_/QN to g_stage[1].u_stage.u_arith.u_stage1.g_slice[4].bits[31]$_DFF_P_/D; 1 of 29888 endpoints miss, by 0.000851 ns in all
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wse_engine (not signed off): 27 passed; failed: slack; open: record; not applicable: lock, frozen, antenna, rebuilt, levels

The capturing register sits under ``eco_clock_clone_3``, one of the cloned clock drivers. The ECO repaired hold
right after the split, when the clone's output net and the rewired nets had no extracted parasitics (``EST-0027``,
wire-load models), so the capture clock came later after routing than the repair had assumed. The flow's own
report of the ECO result gave the same kind of miss on a scan hop under the same clone (-0.94 ps at FF).

Second ECO pass
===============

b761059 runs the ECO a second time, on the extraction of the first pass (``make eco FLOW_VARIANT=base_eco
ECO_CLOCK_SLEW=0``, result ``base_eco_eco``), and leaves the clock nets alone in that pass. Sign-off, the views and
the project's own checks judge ``base_eco_eco`` from then on. The pass was run in the same checkout, brought to
b761059, on the result of the first::

   eco: before repair
   worst slack max 8.9
   worst slack min -0.9
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 17 nets rerouted

Its detailed route took 42 minutes and ended with 0 violations (23 after the 0th iteration). The flow's report of
the result read setup +8.9 ps and hold +3.2 ps.

Sign-off and release
====================

``signoff run signoff/wse_engine.toml --record`` on ``base_eco_eco``, from a checkout of f76359a beside the locked
limits, passed every check that had something to judge and wrote ``runs/signoff.csv``
(``runs/14_signoff_record.txt``)::

   PASS  slack        36 of 36 items passed, 296 s
   PASS  clocks       16 of 16 items passed, 649 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  drc          3 of 3 items passed, 1039 s
   PASS  rtl          6 of 6 items passed, 1144 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wse_engine: 30 passed; not applicable: frozen, antenna, levels, record

The release run, ``signoff run signoff/wse_engine.toml --release`` from a checkout of 1ac2ef3 on the same
database, compared the figures with that record and gave SIGNOFF PASS (``runs/14_signoff_release.txt``)::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS wse_engine: 31 passed; not applicable: frozen, antenna, levels

.. list-table:: Sign-off figures, run 06e (RTL 47ff172) against run 14 (frozen RTL 23c6207)
   :header-rows: 1

   * - figure
     - limit
     - run 06e
     - run 14
   * - register clock-pin slew, TT
     - 60 ps
     - 192.2 ps
     - 59.7 ps
   * - static IR drop, VDD and VSS
     - 3%
     - 5.31%, 10.11%
     - 1.47%, 1.84%
   * - rtl check
     - pass
     - open (RTL 47ff172, not the frozen one)
     - pass
   * - worst setup and hold slack
     - 0
     - +1.4 ps, +5.3 ps
     - +15.1 ps, +3.7 ps
   * - hold buffers and delay cells
     - about 3,200
     - 13,407
     - 5,299
   * - power on the workload, TT
     - 
     - 86.8 mW
     - 99.9 mW
   * - routed wire
     - 
     - 
     - 370,908 um

Among the sign-off checks that passed, ``sdc`` found the port budgets of ``signoff/wse_engine.limits.toml`` and
``signoff/wse_engine.toml`` applied in both modes at SS, TT and FF (375 ps outside for ``s_axis_*``, 330 ps for
``m_axis_*`` and 830 ps for ``s_axil_*``, in and out), and ``slack`` met them. At SS in the functional mode the
worst paths from and to each group, in the sign-off's list of endpoints (``timing/func/SS/sta.tsv``), are:

.. list-table:: Setup slack of the port paths, func at SS
   :header-rows: 1

   * - ports
     - budget
     - from the inputs
     - to the outputs
   * - ``s_axis_*``
     - 375 ps
     - +24.2 ps, ``s_axis_tvalid`` to an input FIFO clock gate
     - +44.4 ps, ``s_axis_tready`` from ``core_rst_n``
   * - ``m_axis_*``
     - 330 ps
     - +15.1 ps, ``m_axis_tready`` to the output FIFO's head clock gate
     - +76.4 ps, ``m_axis_tlast`` from ``core_rst_n``
   * - ``s_axil_*``
     - 830 ps
     - +171.6 ps, ``s_axil_araddr[2]`` to a read-data register
     - +110.1 ps, ``s_axil_awready`` from ``axi_rst_n``

The +15.1 ps of ``m_axis_tready`` is the block's worst setup slack. Hold on these ports is met by +8.8 ps at worst in
the same list (``s_axis_tvalid`` at FF). ``routing`` found no signal net above M7 and no supply net above M9: the
signal wire lies on M2 to M7 (20.5 um of it on M7), with none on M1, M8 or M9.

The project's own checks on ``base_eco_eco`` passed: ``make fanout`` (25 sinks at most, on a coefficient shadow flop,
21 on a shift shadow and 20 on an enable copy, so none of the 760 flops over 48), ``make vt`` (6,882 SLVT cells of
64,308 standard cells, 10.70% against 32%), ``make clocks`` (core_clk insertion 337.0 ps and skew 69.6 ps, axi_clk
316.9 ps and 6.8 ps, crossing skew 36.8 ps, all at SS) and ``make scan-shift`` (all eight chains shifted through both
lockup latches with no wrong or unknown bit). ``make xprop utilisation check-faults unit-test`` ran in the first
``make resume-signoff`` and passed, ``make utilisation`` with 54.19% on ``base/2_1_floorplan.odb``.

``make signoff`` does not run ``make check-floorplan``. It was run afterwards on run 14's ``base/3_place.odb`` and
passed every item, and on ``base/3_3_place_gp.odb``, as in CI, every item but the cells in the SRAM halos, which it
leaves until the cells sit on rows. The 205 signal ports lie on their sides (``s_axis_*`` west, ``m_axis_*`` east at
y = 9.1 to 41.8 um, below the third SRAM stack, ``s_axil_*`` south at x = 98.2 to 144.7 um, in the middle third,
clocks, resets and scan south), ``core_clk`` and ``core_rst_n`` are the first two south pins from the south-west
corner (at x = 2.17 and 2.36 um; positions from ``views/wse_engine.lef``), the VDD and VSS block pins are on M8 and
M9, and ``flow/config.mk`` routes the signals on M2 to M7.

Not done
========

The second ECO pass was run by hand with ``make eco FLOW_VARIANT=base_eco ECO_CLOCK_SLEW=0`` followed by
``make views`` and the own checks, the same steps that ``make resume-signoff`` takes from b761059 on; no single
``make signoff`` of a clean checkout of b761059 or later has run. The clock-pin slew is met by 0.3 ps at TT and
was not given more margin. The kit has no antenna rules, so ``antenna`` is not applicable.
