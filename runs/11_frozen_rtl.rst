=================================
Run 11: the frozen RTL, routed
=================================

Run 11 is the first route of the frozen RTL (23c6207). It brings together the 1.6:1 outline (9947d96), the power
grid derived from the current (12da2b8, run 09), the buffered subtree under every clock gate, the scan chains
stitched again by clock driver and the hold repair with delay cells (613bf3e, run 10), and the SRAM clock step of
edf74c5.

It was started as ``make signoff`` in a clean checkout of 23f29b0 on 8 threads. The tree step stopped with
FLW-0721: a late SRAM was moved to ever earlier clock nets, which lay ever further away, until none within 240 um
was early enough. The checkout was updated to edf74c5, which hangs each SRAM on a net within 60 um and takes delay
buffers off a late SRAM, and ``make resume-signoff`` continued from the tree stage. The commits between 23f29b0 and
edf74c5 change only ``flow/cts_post.tcl``, the Makefile (the ``resume-signoff`` target), the specification and
records, so synthesis, floorplan and placement are those of 23f29b0.

Tree step
=========

The SRAM step placed all six SRAMs in their window with four delay buffers::

   cts_post: g_stage[0].u_stage.u_sram_even.u_macro/clk at 330.5 ps, -8.4 ps from its stage's registers
   cts_post: g_stage[0].u_stage.u_sram_odd.u_macro/clk at 320.4 ps, -18.6 ps from its stage's registers
   cts_post: g_stage[1].u_stage.u_sram_even.u_macro/clk at 329.1 ps, +3.1 ps from its stage's registers
   cts_post: g_stage[1].u_stage.u_sram_odd.u_macro/clk at 330.4 ps, +4.5 ps from its stage's registers
   cts_post: g_stage[2].u_stage.u_sram_even.u_macro/clk at 320.4 ps, +0.8 ps from its stage's registers
   cts_post: g_stage[2].u_stage.u_sram_odd.u_macro/clk at 324.3 ps, +4.7 ps from its stage's registers
   cts_post: 4 SRAM clock delay buffers, 0 SRAMs outside the window

.. list-table:: Hold endpoints below the 10 ps margin (``reports/hold_classes_*.txt``)
   :header-rows: 1

   * - class
     - stitched by location
     - stitched by clock driver
   * - scan hop, between drivers
     - see run 10
     - 325 (45 negative)
   * - scan hop, between core_clk and axi_clk
     -
     - 20 (19)
   * - SRAM inputs
     -
     - 1,474 (1,439)
   * - ports
     -
     - 426 (416)
   * - functional, flop to flop
     -
     - 1,578 (562)
   * - all
     - 8,829
     - 3,826

Hold repair inserted 1,259 delay cells. After legalization the sizing step ran again and added 50 delay buffers to
early branches; the step ended at setup -11.2 ps, hold -3.5 ps (placement parasitics). ``make clocks`` on
``4_cts.odb`` with placement parasitics gave core_clk sinks from 302.2 to 374.9 ps (skew 72.8 ps, insertion over the
350 ps limit on this estimate, which read run 06's routed tree about 55 ps late), axi_clk 319.1 to 324.7 ps and a
crossing skew of 28.3 ps.

The stitch recognised only 13 of the 212 axi_clk flops (see run 10), so chains 3 and 4 end behind one lockup latch
each with 5 and 8 axi_clk flops, and the other axi_clk flops sit in groups of their own among the core_clk drivers.

Global route
============

Pin access took 14 minutes (the new grid's via stacks), global routing 3 minutes with no overflow. Repair added
1,430 hold buffers for 1,086 endpoints, which were short again after the second sizing pass and on global-route
parasitics, and left setup at +0.28 ps (TNS 0) and no antenna violation. ``make scan-shift`` on ``5_1_grt.odb``
shifted a pattern through all eight chains (13,924 flops, 2 lockup latches) with no wrong bit.

Detailed route
==============

Detailed routing runs much slower than in run 06 (about 80 minutes in all there). Pin access took 14 minutes again,
and the 0th iteration took 102 minutes on 8 threads and 25 GB, ending with 23,835 violations::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    245      0    245      0     37      0     25      0
   EOL                  0      0    875      0    326      0    206      0     12      0     21      0      2
   Metal Spacing       38      0    513      0   2365      0    233      0    287      0    140      0     12
   Recheck             26      0   4286      0   2782      0    584      0    111      0     26      0      2
   Short                0      1   2049     94    736     27    233     40    222      8    141      3      1
   eolKeepOut           0      0   4785      0    958      0   1000      0     54      0     78      0      6

Almost all of them are on M2 and M3, where the cells' pins are reached. The likely cause is the new grid's M5
straps at 2.7 um, which put a V2 to V4 stack on every cell rail every 1.35 um and block M3 and M4 tracks beside
the pins. The grid's derivation (run 09) gives that halving only 0.24 mV, so M5 at 5.4 um, as before, is the first
change to try if the later iterations do not converge. The 1st iteration reached 20% in 25 minutes, so it would have taken about two hours, and run 11 was stopped
there, with no routed database. Its saved stages end at ``5_1_grt.odb``.

Not done
========

Detailed route, the final report, the ECO, the views and the sign-off run of the frozen RTL. No figure of this run
has been judged by ``signoff run``.
