====================================================
Run 15: clock tree below the gates rebuilt for power
====================================================

Release 1.0 drew 99.9 mW on the bench workload at TT, and 24.0 mW of it went to the clock trees and gates (record
"Run 14: power split on the bench workload, TT"). The tree builder had built a subtree under each of the 454 clock
gates: 2,094 buffers, 1,560 of them BUFx12 SLVT, drew 17.8 mW, mostly as the buffers' own internal power. A typical
gate drove one root and four leaves of about eight registers each, and 1,093 balancing loads hung on the leaves.
Yet the gates' register groups are compact. On run 14's placement the median group of 32 registers spans 14.3 by
7.8 um (half-perimeter 23 um, 47 um at the 90th percentile).

Run 15 is a trial of the reworked tree step on run 14's placement (same RTL 23c6207, same outline and placement
database), from a snapshot of the flow at f918130 with the ECO of 8117705, in a folder of its own on 8 threads.

Change
======

- The tree builder stops at the gates (the gated nets are no longer in ``-clk_nets``) and adds no balancing loads
  (``-dont_use_dummy_load``).
- ``flow/cts_leaves.tcl`` lets a gate drive its registers directly where they lie within a half-perimeter of 30 um
  and number 32 at most. A wider group gets one BUFx4 LVT leaf buffer per cluster, found by halving the group
  along its longer side. A directly driven group whose clock edge stays over 40 ps at SS even behind ICGx8DC is
  split the same way. On run 14's placement 137 gates got 396 leaves at first, and 64 of the rest were split
  again, so 594 leaf buffers in all, and 253 gates drive their registers directly.
- ``flow/cts_balance.tcl`` sizes the gates before their leaves and takes, of the sizes within 3 ps of the best
  arrival error, the first in order of rising power (LVT before SLVT). It adds the delay buffers for early groups
  in rounds with one parasitics estimate a round.
- The SRAM clock step leaves out the nets behind the balancing delay buffers, uses BUFx2 SLVT delay buffers and
  sizes the SRAM buffer toward the middle of its window.

Two first attempts failed and are not in the flow. With the old balancing loop, which estimated the parasitics
after every delay buffer, the sizing step had not ended after 30 minutes and was stopped. Sizing the leaves before
their gates then left registers up to 486 ps late, because a gate sized down after its leaves had been delayed
pushed the whole group back (``gated_leaf_65`` behind an ICGx1 LVT). The SRAM step of release 1.0 left three
SRAMs outside their window on the new tree (-25.9, +6.3 and +17.5 ps), because it hung two of them on nets behind
weak BUFx2 RVT delay buffers and each of its delay buffers moved an SRAM by about 30 ps, more than the 25 ps
window.

Tree step and global route
==========================

The power below is the timer's ``report_power`` at TT with the TT Liberty files, placement parasitics and run 14's
bench activity, annotated by pin name (the sign-off's ``activity.tcl``). New clock nets take their activity from
their gate. Run 14's tree-step and global-route databases were measured the same way, so the columns compare;
the sign-off's own figure for run 14 was 78.9 mW before the 21.0 mW that the specification adds for the SRAMs. The
arrival and slew figures come from the same script at SS and TT.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - cells, all (TT, tree step)
     - 78.6 mW
     - 66.5 mW
   * - clock trees and gates (TT, tree step)
     - 24.3 mW
     - 12.2 mW
   * - cells, all (TT, global route)
     - 78.7 mW
     - 66.6 mW
   * - clock trees and gates (TT, global route)
     - 24.3 mW
     - 12.1 mW
   * - clock cells below the gates
     - 2,094 buffers, 1,093 loads
     - 594 leaf buffers
   * - balancing delay buffers (BUFx2 RVT)
     - 75
     - 399
   * - core_clk register arrivals at SS, tree step
     - 302.2 to 374.9 ps (72.7)
     - 293.3 to 361.2 ps (67.9)
   * - register clock-pin slew at TT, worst
     - 57.4 ps
     - 51.1 ps
   * - SRAM clocks against their stage's registers
     - -18.6 to +4.7 ps
     - -10.4 to +4.1 ps
   * - delay cells from the tree step's hold repair
     - 4,533
     - 4,794
   * - setup, hold before global route
     - -17.8 ps, -3.9 ps
     - -11.8 ps, -11.0 ps
   * - tree step time (8 threads)
     - 49.9 min
     - 17.2 min
   * - global route: overflow, wire
     - 0, 479,130 um
     - 0, 463,310 um
   * - global route: setup after repair, hold buffers
     - +8.3 ps, 655
     - +0.9 ps, 726
   * - global route time
     - 26.6 min
     - 21.3 min

The arrival figures are placement estimates and read higher than the extracted ones: run 14's sign-off gave
337.0 ps of insertion and 69.6 ps of skew where this script gave 374.9 and 72.7 ps.

Global route left 44 scan-enable (SE) pins of stage 2 over the 320 ps slew limit at up to 357 ps, because its
setup repair removed the buffer ``place3618``, which had carried 29 of the 75 loads of ``place3619``. Run 14 kept
that buffer. The ECO now runs ``repair_design`` on the extracted parasitics before its hold repair (8117705).

In both runs the tree step's hold repair put an HB4xp67 delay cell between 82 input ports and their buffers from
the placement step. The ECO of release 1.0 took those ports for unbuffered and added 84 port buffers on the routed
database, which was the reason for its second pass. From 8117705 on, the tree step holds the 119 input port nets
(dont_touch) through repair. A tree step with that change on the same placement (run 15b, 4 threads) kept every
input port on its buffer, with the same 4,794 delay cells and the same slack, and its global route ended at +0.1 ps
of setup with 724 hold buffers, no overflow and the same 44 SE slew misses. Run 15 itself ran before that change,
so its ECO only counts the 82 ports.

Detailed route, ECO and sign-off
================================

Detailed route converged in six passes (18,223, 1,657, 807, 19, 6 and 0 violations) in 77.1 minutes on 8 threads,
with 357,853 um of wire (run 14: four passes in 84.5 minutes of routing, 99.3 minutes for the step, 370,481 um).
On the extraction of the routed database the ECO found setup at +25.1 ps and hold at +2.0 ps, repaired two slew
misses (``repair_design``), seven hold endpoints with seven buffers, and rerouted 42 nets. It warned about the 82
input ports on delay cells, as expected for a tree step without the port hold.

The ECO step took 60.8 minutes (repair, detailed route of the touched nets over the whole die in four passes, final
report and GDS), the views 6.6 minutes.

The sign-off run on the ECO result (``runs/15_signoff.txt``) gave SIGNOFF FAIL, 24 checks passed. Power on the bench
workload at TT is 87.6 mW, 12.3% under release 1.0 and within the 90.0 mW goal. The misses:

- clocks: register clock-pin slew 61.3 ps at TT on 10 pins of one ``u_stream_in`` group, against 60 ps;
- slack: hold -0.56 ps at SS on ``scan_in[3]`` into a scan input, after the ECO had repaired hold to its 5 ps
  margin on its own extraction;
- drc: one V1.S.2 via corner spacing at (108.65, 78.67) um, which the router did not report;
- goals: the power row of ``signoff/pending`` with nothing failing under it;
- rebuilt and record: the committed views and ``runs/signoff.csv`` of release 1.0, as listed in ``signoff/pending``.

``electrical`` passed with the 82 input ports on delay cells, so sign-off counts a delay cell at a port as its
buffer. af11bff answers the slew and hold misses for the next build: the sizing keeps the clock slew within 45 ps at
SS (was 50), a directly driven group is split above 35 ps (was 40), and the ECO repairs hold to 10 ps. The via
spacing fault has no cause found in the flow and was not repaired here.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (release 1.0)
     - run 15
   * - power on the bench workload, TT
     - 99.9 mW
     - 87.6 mW
   * - clock trees and gates (sign-off's clock group)
     - 24.0 mW
     - 11.7 mW
   * - setup slack, SS / TT / FF (func)
     - +15.1 / +99.8 / +131.4 ps
     - +37.8 / +110.1 / +140.5 ps
   * - hold slack, worst
     - +3.7 ps
     - -0.56 ps (SS)
   * - register clock-pin slew, TT
     - 59.7 ps
     - 61.3 ps
   * - core_clk insertion, skew at SS (``make clocks``)
     - 337.0 ps, 69.6 ps
     - 319.2 ps, 68.0 ps
   * - axi_clk insertion, skew at SS
     - 316.9 ps, 6.8 ps
     - 344.2 ps, 50.6 ps
   * - crossing skew at SS
     - 36.8 ps
     - 70.2 ps
   * - static IR drop, worst rail
     - 1.84%
     - 2.02%
   * - SLVT share
     - 10.70%
     - 6.23%
   * - placed cells, final utilisation
     - 64,308, 57.8%
     - 62,182, 56.9%
   * - routed wire
     - 370,908 um
     - 357,877 um

The own checks ``make fanout`` (25 sinks at most), ``make vt`` and ``make clocks`` passed. The crossing skew nearly
doubled and the axi_clk skew rose from 6.8 to 50.6 ps. Both stay within 80 ps, and the cause was not traced. ``make power-split`` on this sign-off run (``runs/15_power_split.txt``) puts 4.2 mW in the tree above the gates,
3.3 mW in the 813 cells below them (594 leaves and the delay buffers behind the gates), 4.2 mW in the gates and none
in balancing loads, against 4.0, 17.8, 1.8 and 0.4 mW in run 14. The gates now carry the register clock pins of
the directly driven groups, so their own power rose. ``runs/15_tree.png`` shows the tree by level beside run 14's
``runs/14_tree.png``: 1,585 cells in 8 levels against 3,827 in 10.

