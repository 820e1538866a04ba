========================
Run 03: clock tree at SS
========================

The RTL was changed after run 02 (three copies of each stage's shift shadow), so the flow was run again from
synthesis to placement and then through the clock tree. Both runs used 8 threads. The product-shifter change that
was committed while the tree was being built (``rtl/wse_product_shifter.sv``) is not in this netlist.

Placement
=========

The new placement met setup with the same margin as before. Figures at SS with placement parasitics and ideal
clocks:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - scan flops, chains
     - 13,707 SDFH in 8 chains of 1,713 or 1,714
   * - design area, utilisation
     - 19,146 um2 with the SRAMs, 54%
   * - setup WNS, TNS
     - +26.1 ps, 0
   * - hold endpoints before repair
     - 1,542

Clock tree
==========

The SRAM clock pins are taken off ``core_clk`` before the tree is built (``flow/cts_pre.tcl``) and hung back on it
afterwards (``flow/cts_post.tcl``). The post-CTS step picks a nearby net of the ungated tree whose loads see the
clock 10 ps ahead of the mean of the stage's registers. Where no such net lies within 30 um, the SRAM gets a buffer
of its own. The same step delays ``axi_clk`` at its root until the crossing pairs are centred, reads the constraints
again with the tree built, repairs setup and hold at both corners and legalizes.

The first two attempts stopped in the post-CTS step on script errors (a missing net check, and variables that the
flow's hook procedure does not share). The third ran through::

   cts_post: round 4 g_stage[1].u_stage.u_sram_even.u_macro/clk on sram_clock_buffer_3_net at 403.7 ps, +31.0 ps
   cts_post: 474 crossing pairs, axi_clk 243.1 ps short of centre
   cts_post: 9 delay buffers on axi_clk, 8.5 ps from centre
   [INFO RSZ-0046] Found 7563 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8774 hold buffers.

Five SRAMs landed between 9 ps ahead of their stage's registers and 8 ps behind them. The even SRAM of stage 1
landed 31 ps behind, because its own buffer added more delay than the pick allowed for.

.. list-table::
   :header-rows: 1

   * - item
     - before repair
     - after repair and legalization
   * - setup WNS (both corners)
     - no violation
     - +2.5 ps, TNS 0
   * - hold WNS (both corners)
     - -62.8 ps, TNS -63.2 ns, 7,563 endpoints
     - +5.4 ps
   * - hold buffers, area
     - none
     - 8,774, +4.6% of cell area

The clock check (``make -f scripts/checks.mk clocks`` on ``4_cts.odb``, placement parasitics) fails on core_clk:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion (limit)
     - skew (limit)
   * - core_clk
     - 13,502 with 6 SRAM pins
     - 423.5 ps (350), FAIL
     - 106.3 ps (80), FAIL
   * - axi_clk
     - 211
     - 382.1 ps (420)
     - 13.1 ps (80)
   * - crossings
     - 53 pairs to axi_clk, 420 back
     - not judged
     - 25.9 ps (80)

Cause
=====

The tree builder treats the 437 clock gates as macro sinks. It builds one tree to the gates, clustered four to a
leaf, and a second tree to the 440 free-running registers, then pads the second with six or seven delay buffers to
match the first. Below each gate it builds two more buffer levels for about 32 flops. A trace of the slowest and
fastest sinks on a trial tree of this placement shows the split::

   earliest  gated flop      port 34.5, root 80.0, four H-tree levels to 213.1, gate 239.2, two levels, flop 317.2
   latest    free register   port 34.5, six delay buffers to 202.6, register tree to 306.8, long leaf wire to 373.0,
                              flop 416.9

So about 80 ps is spent before the first tree buffer (the port is at the south-west corner, as planned), and the
register tree ends on leaf wires of up to 60 ps to the few free-running registers near the SRAMs. An LVT tree was
about 50 ps slower still (425 ps median on run 02's placement), so the tree now uses ``BUFx12_ASAP7_75t_SL``.
``-balance_levels`` and tighter macro or sink clusters left the spread unchanged on trial trees. Taking out the
single buffer that follows each gate made the gated flops later (317 to 417 ps became 342 to 437 ps), because an
``ICGx1`` then drives the leaf buffers itself.

The skew is also why hold repair needed 8,774 buffers rather than the 3,200 of the plan: most of the new
violations are scan hops (SI) between flops of the gated and free trees.

Not done
========

The tree was not rebuilt, so the limits on insertion and skew are still missed. The route in run 04 uses this tree.
Building the gate tree and the register tree as one (for example with the gates' own subtrees built first and the
gates treated as ordinary sinks), and giving the free-running registers near the SRAMs their own leaves, are the
next steps.
