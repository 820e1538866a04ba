====================================
Run 06: first full pass to GDS
====================================

Run 06 took the RTL of 47ff172 (JOIN, input admission, reset-pin gating) from synthesis towards GDS with the new
clock tree, on 8 threads, in ``FLOW_VARIANT=base``. The flow scripts changed twice while it ran, so the stages
name their commit.

Synthesis to placement (commit 90a247d)
=======================================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 56,236 (17,716 um2)
   * - core, die
     - 237.168 x 148.230 um, 241.488 x 152.550 um (53.9% at the floorplan)
   * - scan
     - 13,907 flops in 8 chains
   * - placed design area
     - 19,042 um2, 54%

Clock tree
==========

The first attempt stopped in the post-CTS step::

   [ERROR FLW-0721] no core_clk tree net lies within reach of g_stage\[0\].u_stage.u_sram_odd.u_macro/clk

With the clock gates driving their registers directly, no tree net lay within 30 um of that SRAM's clock pin. The
second attempt (0fc5711) widened the search and ran through the SRAM step, but the same SRAM found only late nets
near it and stayed 46 ps behind its stage's registers, at 364.2 ps. That attempt was stopped before its repair had
finished. The third (56525f9) gives each SRAM a BUFx12 beside its clock pin and moves the buffer's input between
tree nets by measured arrival::

   cts_balance: core_clk sinks from 271.9 to 364.0 ps, aiming at 305.0 ps
   cts_balance: 446 clock gates sized, core_clk sinks now from 267.8 to 346.0 ps
   cts_post: round 6 g_stage[1].u_stage.u_sram_even.u_macro/clk from clknet_3_1_0_core_clk at 271.9 ps, -33.4 ps ...
   cts_post: 655 crossing pairs, axi_clk 212.8 ps short of centre
   cts_post: 8 delay buffers on axi_clk, 2.8 ps from centre
   [INFO RSZ-0046] Found 7772 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11486 hold buffers.

Five SRAMs settled 17 ps ahead to 2 ps behind their registers. The stage-1 even SRAM stayed 33.4 ps ahead, which
is 13 ps beyond the 20 ps that the write-path budget allows for. The check of the clocks on ``4_cts.odb``
(placement parasitics, SS)::

   check_clocks: FAIL core_clk insertion 355.7 ps (limit 350)
   check_clocks: FAIL core_clk skew      83.7 ps (limit 80)
   check_clocks: PASS axi_clk insertion 325.0 ps (limit 420)
   check_clocks: PASS crossing skew 31.7 ps (limit 80)

Hold repair and legalization moved the latest sinks by about 10 ps after the sizing step. A second sizing pass on
the legal placement (d730f42) and later changes to the tree were tried in runs 07 and 08 and then taken back, so
the committed clock-tree step is that of this run again.

The repair left setup at -121.9 ps. Every failing path ran from a reset pin to a ready or valid output through the
new gate, and from ``u_regs.tile_height`` into the row-count adder of ``u_stream_in``::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: s_axis_tready (output port clocked by core_clk)
   ...  -121.9   slack (VIOLATED)
   Startpoint: u_regs.tile_height[2]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by axi_clk)
   Endpoint: u_stream_in.rows_owed[14]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   ...  -27.1   slack (VIOLATED)

The reset pins stand on the south edge and the stream ports on the west and east edges, up to 240 um away, so the
reset-to-port paths take about 250 ps. The budgets of 300 ps and 700 ps outside left 133 ps and 111 ps. They were
reduced to 150 ps and 500 ps (23c6207), one clock-to-output delay and a short wire from a balanced top-level
register. The row-count path crosses from axi_clk through three hold buffers on the settings register into a
17-bit ripple adder. The RTL now registers the height on core_clk first (23c6207), which is the last RTL change
that these runs called for.

Global route
============

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - overflow
     - 0 on every layer (M2 32.4%, M3 23.9%, M4 18.0%)
   * - wire length
     - 476,486 um
   * - hold buffers added
     - 1,921 (1,774 endpoints)
   * - design area
     - 20,132 um2, 57%
   * - setup with the committed SDC of 23c6207
     - WNS -25.0 ps, TNS -47.1 ps, two ``rows_owed`` endpoints only

The flow itself still ran with the reset budgets of 300 ps and 700 ps, which are tighter than the committed ones,
so its repair worked on those paths to no effect.

Detailed route and final
========================

Detailed routing took 80.5 minutes on 8 threads (21 GB) and converged in its fourth pass::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 13282 violations.
   ...
       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The routed block has 372,262 um of signal wire and 654,775 vias, and a design area of 20,132 um2 (57%) with
68,857 standard cells besides fill, decap and taps. The flow's own per-corner hook of the final report then stopped
OpenROAD with signal 11, after ``6_final.odb``, ``.v``, ``.def`` and ``.spef`` had been written, so the GDS was
streamed by ``make do-gds`` on its own. The hook was dropped (df15cce).

The project's checks on the routed database (extracted parasitics, SS)::

   check_clocks: PASS core_clk insertion 300.8 ps (limit 350)
   check_clocks: PASS core_clk skew      76.1 ps (limit 80)
   check_clocks: PASS axi_clk insertion 316.5 ps (limit 420)
   check_clocks: PASS crossing skew 68.2 ps (limit 80)
   check_fanout: worst 25 sinks, 0 flops over 48
   check_vt: SLVT 3729 of 68857 standard cells, 5.42% (limit 32%)
   scan_shift: 13907 of 13907 scan flops are on the chains ... RESULT PASS   (on 5_1_grt)

The placement estimate of run 06's tree (355.7 ps, 83.7 ps) was pessimistic against the extracted figures, which
meet both limits.

Sign-off
========

``signoff run signoff/wse_engine.toml -D variant=base`` ran every check in both modes and at SS, TT and FF (6
jobs, 39 minutes). Verdict SIGNOFF FAIL, 23 checks passed::

   FAIL  slack        fail setup/func/SS: -0.054544 ns ... u_regs.tile_height[2] to u_stream_in.rows_owed[14]; 5 endpoints
                      fail hold/func/SS: -0.028111 ns ... scan_in[4] to u_regs.b_valid_q/SI; 24 endpoints
                      fail hold/func/TT: -0.009965 ns ... scan_in[3] to axi_rst_q/SI; 11 endpoints (same in shift)
   FAIL  clocks       fail slew/func/TT: 192.2 ps (at most 60) ...; 6776 of 13907 pins over
   FAIL  electrical   fail port_buffers: scan_in[6]
   FAIL  ir           fail drop/VDD: 5.3094 %, fail drop/VSS: 10.111 % (at most 3)
   FAIL  structure    3 constant outputs and 17 unread inputs not listed
   FAIL  rtl          165 of 14017 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for wse_engine

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - next step
   * - setup -54.5 ps
     - the axi_clk height runs through three hold buffers into the 17-bit row-count adder
     - fixed in RTL at 23c6207 (registered height)
   * - hold -28.1 ps on scan_in paths
     - first flops of chains 3 and 4 are axi_clk flops behind a port timed on core_clk, with 28 ps of hold
       uncertainty between the clocks
     - ``make eco`` (hold repair with 5 ps margin on the routed database)
   * - clock-pin slew 192.2 ps at TT
     - each clock gate drives its 32 registers directly, and sizing chose weak gates for early groups. At SS the
       median slew under ICGx2 gates was 110.5 ps, and 194.8 ps under the widest-spread ICGx8DC group
     - a buffer level under every gate again, with the sizing and the delays on the leaf buffers
   * - scan_in[6] without a buffer
     - the flow buffers ports before the chains exist
     - buffered in the stitch (270895d), ``make eco`` for run 06
   * - IR drop 5.31% (VDD), 10.11% (VSS)
     - 86.8 mW from 15 and 12 point sources on 1.6 um M9 straps at 21.6 um pitch, with M7 straps at the same
       pitch; the worst VSS cell lies 34 um below the first VSS feed row
     - more metal between M7 and M9 (wider or denser straps, more vias) and a run of the grid alone
   * - structure
     - tied response bits, unused address and data bits
     - listed under ``[[allow]]``; ``--only structure`` then passes (7 of 7)
   * - rtl
     - the routed netlist is of 47ff172, the RTL of 23c6207
     - route the frozen RTL
   * - record
     - no recorded figures
     - ``--record`` at the first run that passes every other check

The hand-off views of run 06 were written by ``make views`` (Liberty at SS and FF, each in its own session, from
the functional SDC without ``set_driving_cell``, the LEF abstract, netlist, SPEF, GDS and both SDC files) into
``build/views``; they are not committed.

ECO on the routed database (run 06e)
====================================

``make eco`` (``flow/eco.tcl`` of 296a185, 8 threads) read ``6_final.odb`` with its extracted parasitics, buffered
the one input port that met logic directly (scan_in[6]), repaired hold with a 5 ps margin and setup, legalized,
destroyed the wires of the 436 nets whose pins had changed and routed them again::

   eco: before repair
   worst slack max -54.5
   worst slack min -32.2
   eco: 1 input ports buffered
   [INFO RSZ-0046] Found 47 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
   eco: 436 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

A first attempt with a 15 ps margin found 5,393 hold endpoints and was stopped, since most of them already met
sign-off. Detailed routing of the ECO took 42 minutes (26.8 GB at its peak), most of it in pin access and the
first pass over the whole die. The final report and GDS of ``FLOW_VARIANT=base_eco`` followed.

``signoff run -D variant=base_eco`` (``runs/06e_signoff.txt``): setup +1.4 ps and hold +5.3 ps over both modes and
all corners, 24 checks passed, and clocks (slew), ir, rtl and record stay open as listed. slack and electrical
failed only on their pending rows, under which nothing failed any more, and those rows were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 06e
   * - setup WNS (all modes, corners)
     - -54.5 ps
     - +1.4 ps
   * - hold WNS
     - -28.1 ps
     - +5.3 ps
   * - unbuffered ports
     - 1
     - 0
   * - cell area
     - 10,680 um2
     - 10,685 um2
   * - wire length
     - 372,262 um
     - 372,310 um
