=================================
Run 12: the frozen RTL to sign-off
=================================

Run 12 routes the frozen RTL (23c6207) with the power grid of run 09b, whose M5 straps are back at 5.4 um. It was
started as ``make signoff`` in a clean checkout of ac1966b on 8 threads. The session that started it ended during
the tree step, and ``make resume-signoff`` continued from the placed database (``3_place.odb``) in the same
checkout. Before the ECO stage the checkout was brought to 5fcd732, which adds the clock-net split of the ECO
(``flow/eco_clock_slew.tcl``). The commits between ac1966b and 5fcd732 change no input of synthesis, floorplan,
placement, tree, global or detailed route.

Tree step
=========

The tree step gives the same SRAM figures as run 11's::

   cts_post: g_stage[0].u_stage.u_sram_even.u_macro/clk at 330.5 ps, -8.4 ps from its stage's registers
   cts_post: g_stage[0].u_stage.u_sram_odd.u_macro/clk at 320.4 ps, -18.6 ps from its stage's registers
   cts_post: g_stage[1].u_stage.u_sram_even.u_macro/clk at 329.1 ps, +3.1 ps from its stage's registers
   cts_post: g_stage[1].u_stage.u_sram_odd.u_macro/clk at 330.4 ps, +4.5 ps from its stage's registers
   cts_post: g_stage[2].u_stage.u_sram_even.u_macro/clk at 320.4 ps, +0.8 ps from its stage's registers
   cts_post: g_stage[2].u_stage.u_sram_odd.u_macro/clk at 324.3 ps, +4.7 ps from its stage's registers
   cts_post: 4 SRAM clock delay buffers, 0 SRAMs outside the window

The stitch by clock driver put all 212 axi_clk flops behind the lockup latches (76 in chain 3 and 136 in chain 4,
two latches), and no scan hop between the clocks is left among the hold endpoints:

.. list-table:: Hold endpoints below the 10 ps margin, both corners (``reports/hold_classes_driver_order.txt``)
   :header-rows: 1

   * - class
     - below 10 ps
     - negative
   * - scan hop, between drivers
     - 327
     - 45
   * - scan hop, between core_clk and axi_clk
     - 0
     - 0
   * - scan hop, from a port
     - 3
     - 3
   * - SRAM inputs
     - 1,478
     - 1,444
   * - ports
     - 426
     - 416
   * - functional, flop to flop
     - 1,579
     - 566
   * - all
     - 3,813
     -

Hold repair inserted 1,255 delay cells, and the second sizing pass left core_clk sinks from 302.2 to 374.9 ps
(placement parasitics).

A probe of the tree database with placement parasitics read the register clock pins up to 57.4 ps at TT and
60.4 ps at SS, on ten leaf nets whose few sinks lie up to 50 um apart. The edge there comes from the wire (the
drivers' own output slew is 14 to 34 ps), so a larger driver does not help. 5fcd732 therefore splits such nets in
the ECO: the far half of the sinks moves to a clone of the driver, fed from the same net and placed at their
centre. On the tree database that trial cloned ten drivers and brought the worst register clock pin at SS from
60.4 to 51.7 ps.

Global route
============

Pin access and global routing took 39 minutes in all, with no overflow (M2 and M3 at 32% usage). Repair added 1,145
hold buffers for 1,229 endpoints (run 11: 1,430) and ended at setup +0.26 ps with TNS 0, the worst hold path at
+12.0 ps, and no antenna violation.

Detailed route
==============

Pin access took 12 minutes. The 0th iteration took 74 minutes on 8 threads and 25 GB and left 21,243 violations,
barely fewer than run 11's 23,835 with M5 at 2.7 um, so the M5 straps were not the main cause::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    209      0    197      0     40      0     10      0
   EOL                  0      0    892      0    175      0    153      0     14      0     10      0      0
   Metal Spacing       36      0    491      0   1331      0    170      0    229      0    116      0      2
   Recheck             30      0   4100      0   2690      0    561      0    127      0     63      0      4
   Short                0      1   2018     97    687     11    143     35    157     14    134      2      1
   eolKeepOut           0      0   4851      0    652      0    700      0     60      0     30      0      0

Run 06 had 13,282 after its 0th iteration and converged in about 80 minutes in all. The 1st iteration of run 12
took 120 minutes and left 2,546 violations, most of them on M2 and M3 again::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0     48      0     25      0     18      0      1
   EOL                  0    129     33      0     16      0      2      0      0      0
   Metal Spacing       14     46    451      0     26      0     31      0     26      0
   Recheck             14    359    274      0     33      0      0      0      0      0
   Short                0     35     82      0     24      0      1      0      0      0
   eolKeepOut           0    648    120      0     83      0      6      0      0      0
   [INFO DRT-0267] cpu time = 15:32:01, elapsed time = 02:00:12, memory = 25442.20 (MB), peak = 27533.67 (MB)

The 2nd iteration was at 70% with 1,785 violations after 54 minutes when the kernel killed the router for want of
memory (01:50)::

   Out of memory: Killed process 30088 (openroad.bin) total-vm:28313864kB, anon-rss:27708396kB
   Command terminated by signal 9
   Elapsed time: 4:27:17[h:]min:sec. CPU time: user 121978.74 sys 840.23 (765%). Peak memory: 28194476KB.

The detailed route of run 13's trial ran beside it from 01:07 and held about 21 GB, and the two together exceeded
the machine's 47 GB. One detailed route of this design needs up to 28 GB, so only one can run at a time here. Run
12 has no routed database: its saved stages end at ``5_1_grt.odb``, and nothing after global route was judged.

Not done
========

Detailed route, final report, ECO, views and the sign-off run of run 12. The clock-net split of the ECO has been
tried on the tree database only.
