==================================
Run 05: clock tree built again
==================================

Run 03b missed the core_clk limits (423.5 ps insertion, 106.3 ps skew). The tree was built again, clock tree
synthesis only, on the placement of run 02e (0431ab3, ``FLOW_VARIANT=shiftfix``), with 4 threads, and judged at SS
with placement parasitics and no timing repair. Each trial took under a minute.

Cause
=====

The paths to the latest and earliest sinks of the stock tree (trial 0) showed three causes::

   clkbuf_2_1__f_..u_write_word.g_slice[14].gated_clk  BUFx12  fo=8   arr=423.0
   clkbuf_0_..u_write_word.g_slice[14].gated_clk        BUFx12  fo=4   arr=398.2
   ..u_write_word.g_slice[14].u_gate.u_icg/GCLK         ICGx1   fo=1   arr=372.2
   clkbuf_leaf_31_core_clk                              BUFx12  fo=5   arr=320.4
   delaybuf_36_core_clk                                 BUFx12  fo=7   arr=283.4
   delaybuf_37_core_clk                                 BUFx12  fo=12  arr=246.2
   clkbuf_3_3__f_core_clk                               BUFx12  fo=2   arr=209.3

* The tree builder put the 437 clock gates on a tree of their own, built a two-level tree under every gate and
  padded branches with delay buffers (74 ps on the path above).
* The ICGx1 gates took 26 to 52 ps.
* The top of the tree stopped after two or three levels, so a leaf-level buffer drove 13 to 19 loads spread over 60
  to 110 um without a repeater (up to 109 ps on one wire).

The first 118 ps, from the pin at the south-west corner to the tree's root in the middle of the core, stayed near
that figure in every trial. A chain of five repeaters in its place (trial 9) was slower, at about 25 ps a stage.

Trials
======

Every trial used BUFx12 SLVT buffers. From trial 1 on, every clock gate was an ICGx4 SLVT, and ``-clk_nets`` lists
only the two clock pins, so that the gates drive their registers directly.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk sinks (ps)
     - spread (ps)
     - clock buffers
   * - 0
     - stock (as run 03b)
     - 333.0 to 442.4
     - 109.4
     - 2,313
   * - 1
     - ICGx4 SLVT gates, tree from the pins only
     - 285.4 to 386.2
     - 100.8
     - 195
   * - 2
     - 1 and a buffer every 50 um
     - 268.3 to 372.1
     - 103.8
     - 191
   * - 3
     - 1 with gate clusters of 10 within 30 um
     - 238.8 to 379.2
     - 140.4
     - 126
   * - 7
     - 2 and four fixed H-tree levels
     - 268.5 to 359.5
     - 91.0
     - 190
   * - 7 sized
     - 7, then each gate and free leaf buffer sized towards the median
     - 260.0 to 337.1
     - 77.1
     - 190
   * - 10
     - 7 sized, and a tree under the 28 gates whose registers spread over 60 um
     - 260.0 to 366.3
     - 106.3
     - about 250

Trial 10 was dropped: the subtree under a spread gate adds two buffer levels (56 ps) to all its registers, which is
more than the wire it saves. The gate of ``g_stage[1].u_arith.u_stage1.g_slice[4]``, whose registers lie on both
sides of the stage-1 SRAM stack (about 100 um apart), stays the latest sink of trial 7 sized (337 ps).

Result
======

The flow now builds the tree as in trial 7 and sizes the gates in the post-CTS step (``flow/cts_pre.tcl``,
``flow/cts_balance.tcl``, ``CTS_ARGS`` in ``flow/config.mk``, commit 90a247d). On the full run from synthesis of
the committed RTL (run 06) the same step gave::

   cts_balance: core_clk sinks from 271.9 to 364.0 ps, aiming at 305.0 ps
   cts_balance: 446 clock gates sized, core_clk sinks now from 267.8 to 346.0 ps

That is 78.2 ps of spread and 346.0 ps of insertion before the SRAM pins are hung and before routing, so both
limits are met with under 4 ps to spare. The routed figures are in the record of run 06.
