==========================================
Run 08: buffered subtrees under the gates
==========================================

Sign-off of run 06 failed clock-pin slew at TT (192.2 ps against 60 ps on 6,778 pins), because every clock gate
drove its 32 registers directly. At SS the median slew under ICGx2 gates was 110.5 ps and the worst, under the most
widely spread ICGx8DC group, 194.8 ps (``6_final`` with its SPEF).

A trial on the run 07 placement (frozen RTL 23c6207) listed every gated net for the tree builder, with clusters of
up to 32 sinks within 80 um, so that each gate drives one buffer level. Before any sizing the worst clock-pin slew
at SS was 73.7 ps (99th percentile 48.0 ps) and the sinks spread from 269.2 to 367.1 ps. The sizing step was then
extended to the subtree leaves under a bound of 50 ps on their slew, with delay buffers for early branches::

   cts_balance: 15 leaf buffers added for registers on upper tree buffers
   cts_balance: core_clk sinks from 269.2 to 372.7 ps, aiming at 323.2 ps
   cts_balance: 19 delay buffers added, core_clk sinks now from 297.0 to 374.1 ps
   exp: slew median 16.2 p99 45.9 max 73.7

Run 08 took this tree (dbb4b71) through the clock-tree step of ``FLOW_VARIANT=freeze`` on 8 threads. It stopped in
the hold repair::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12564 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold path left was -31.3 ps into a scan input (``u_tile.tiles_done[9]/SI``). The SRAM step had left the
stage-1 odd SRAM 45.0 ps ahead of its registers. With the tree of run 06 the same repair needed 11,486 buffers
(run 06) and 11,954 (run 07), just under the limit.

The flow's clock-tree step was returned to that of run 06 (56525f9), which completes, so that the committed files
rebuild the reported results. The buffered subtrees stay the fix for the slew miss; they need fewer hold buffers
first, for example a smaller spread at the scan hops between subtrees, or hold repair with the HB delay cells that
the platform's dont-use list bars.
