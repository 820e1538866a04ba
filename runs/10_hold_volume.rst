==========================================
Run 10: hold endpoints by class, and fixes
==========================================

Run 06 inserted 13,407 hold buffers (11,486 after the tree and 1,921 at global route) into a netlist of about
56,000 cells, and run 08 stopped at the resizer's buffer limit after 12,564. The specification expected about
3,200, two on each SRAM input. These trials count the hold endpoints by class before repair, fix the causes, and
count again. Every trial starts from one placement of the frozen RTL (23c6207) on the 1.6:1 outline
(``FLOW_VARIANT=base``, flow of 9947d96, ``3_place.odb``), runs the flow's tree step on 4 threads in a variant of its
own (``trial_a`` to ``trial_d3``), and reads ``reports/hold_classes_*.txt`` (``flow/hold_classes.tcl``), which
counts every endpoint below the 10 ps repair margin at either corner, with placement parasitics.

Scan hops
=========

With the chains stitched by location after global placement, scan hops were 4,790 of the 8,099 endpoints below the
margin on the tree of run 06 (trial A), almost all between flops of different clock drivers. Stitching the chains
again after the tree, by clock driver in falling order of mean arrival (``flow/scan_restitch.tcl``), left 261:

.. list-table:: trial A (tree of run 06), endpoints below 10 ps (negative in brackets)
   :header-rows: 1

   * - class
     - stitched by location
     - stitched by clock driver
   * - scan hop, same clock driver
     - 34 (0)
     - 102 (0)
   * - scan hop, between drivers
     - 4,627 (1,458)
     - 143 (17)
   * - scan hop, between core_clk and axi_clk
     - 124 (116)
     - 12 (12)
   * - scan hop, from a port
     - 5 (5)
     - 4 (3)
   * - SRAM inputs
     - 1,553 (1,529)
     - 1,518 (1,490)
   * - ports
     - 422 (411)
     - 422 (409)
   * - functional, flop to flop
     - 1,334 (524)
     - 1,382 (506)
   * - all
     - 8,099
     - 3,583

In these trials the stitch recognised only 13 of the 212 axi_clk flops (5 in chain 3 and 8 in chain 4), because it
looked up the database's instance names among the timer's, which differ for names with bus indices. Those 13 end
their chains behind a ``DLLx1`` lockup latch each. The other 199 were ordered with the core_clk drivers as groups of
their own, so their hops between the clocks are among the dozen counted above and rely on hold repair. The lookup
goes through the database since commit 241f87b. Trial F ran that tree step on run 11's placement (stopped before
repair): chains 3 and 4 then end with 76 and 136 axi_clk flops behind their latches, and no scan hop between the
clocks is left below the margin (20 in run 11's own tree step). With the buffered subtrees (trial D3) the classes
were 7,914 before and 3,180 after the new stitch, 263 of them scan hops between drivers.

Hold repair
===========

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - hold repair
     - endpoints
     - cells inserted
   * - A
     - run 06 (gates drive their registers)
     - buffers
     - 3,584
     - 8,921 (worst -21.6 ps left)
   * - B
     - subtree under every gate
     - buffers
     - 3,796
     - 10,457
   * - D
     - subtree under every gate
     - HB delay cells, hold only
     - 3,864
     - 1,477
   * - D3 (no sizing step)
     - subtree under every gate
     - HB delay cells, hold only
     - 3,180
     - 3,112

Most of what is left are SRAM inputs, which need about 55 ps of hold at every corner (the 50 ps of the typical-only
model, derated by 10%), and input ports whose registers see the clock after the mean arrival that their budget
counts from. A buffer gives 10 to 15 ps there, so each such endpoint took three or four. The flow now repairs setup
first and then hold alone with the ``HB1xp67`` to ``HB4xp67`` delay cells allowed, and bars them again afterwards,
since they are too weak for any other repair. Trial D inserted 1,477 cells, of the plan's order and under 3% of the
cells. The sizing step of the tree matters as much: without it (trial D3) the same repair took 3,112.

SRAM clock hang
===============

Trials A, B and D showed that the old step, which retuned each SRAM onto the tree net whose arrival came closest to
its aim, left SRAMs far outside the window of -20 to +5 ps against their stage's registers: -26.2 and +41.3 ps in
trial A, -85.3 and +50.2 ps in trial B. Hanging an SRAM on an upper net also loads the trunk and moves every branch
below it. Trial C restricted the step to leaf nets, which with the subtrees left a single free-running leaf net
for all six SRAMs (up to +235 ps), and was stopped. The step now hangs each SRAM on the latest nearby ungated net
that sees the clock before its aim, puts delay buffers in front of its own buffer until it reaches the window, and
moves a late SRAM to an earlier net. Trial D2 left four SRAMs 3 to 12 ps late; trial D3, with a first version of the
retuning, left five in the window (-8.2 to +2.5 ps) and one at -82.4 ps, because it added only one
delay buffer a round. Each round now adds about one delay buffer for every 12 ps short of the middle (ad16d8c),
which has not been run on its own before run 11.

Not done here
=============

None of the trials was routed. The clock-pin slew of the subtrees and the skew after sizing were judged on
placement parasitics only (run 08 measured 73.7 ps at SS as the worst slew). The stitch sweep of trials B to D3
removed the tree's 1,086 dummy loads along with the old scan buffers; ad16d8c keeps them.
