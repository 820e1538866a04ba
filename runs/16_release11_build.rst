======================================================
Run 16: release 1.1's first clean build and its ECO
======================================================

Run 16 is ``make signoff`` in a clean checkout of 5f8d36c on 8 threads, started as the build of release 1.1: the
flow of af11bff (tree slew bounds of 45 and 35 ps at SS, ECO hold margin 10 ps) with the V1-corner step of 5f8d36c
in the ECO. It routed clean, and its ECO stopped on incremental global-route congestion, so the views, the sign-off
run and the own checks had no ECO database to judge, and the build is not a release. The ECO was fixed in d8fc641
and run again on the same routed database with ``make resume-signoff`` at d8fc641 (run 16e, below). Run 17 is the
clean ``make signoff`` of d8fc641.

Flow to GDS
===========

Synthesis and placement repeated run 14's exactly, and the tree step gave the same figures as the tree-step trial
on run 14's placement with the flow of af11bff (run 15f): 873 leaf buffers (174 directly driven groups over 35 ps
split again, against 64 over 40 ps in run 15), 4,783 delay cells from the tree step's hold repair, and setup -6.7 ps
and hold -10.2 ps before global route (placement parasitics). At TT on the tree-step database, with run 14's bench
activity, the clock trees and gates drew 12.8 mW against run 15's 12.1 mW, and all cells 67.1 against 66.5 mW; the
register clock-pin slew was 33.9 ps at the 99th percentile and 51.1 ps at worst (placement estimate).

Global route had no overflow (M2 at 30.6% and M3 at 25.7% of their resources), 465,077 um of wire, and ended its
repair at setup +3.2 ps and hold +10.0 ps against the 10 ps margin, with 892 hold buffers. Detailed route converged
in seven passes (10,673, 1,141, 441, 9, 1, 1 and 0 violations) in 70.1 minutes, at 26.5 GB at the peak, with
359,333 um of wire and 616,091 vias. The final report of the routed database gave setup +29.1 ps.

ECO stopped
===========

On the extraction of the routed database the ECO found setup at +19.2 ps and hold at +1.8 ps, and inserted 141 hold
buffers to bring 195 endpoints to its 10 ps margin (run 15's ECO, at a 5 ps margin, inserted 7). It found three V1
corners (below) and moved their cells by one site. Its legalisation then moved every cell that stood in the way of
the new buffers, 850 nets were to be rerouted, and ``global_route -end_incremental`` stopped with GRT-0116
(congestion). The ``make signoff`` steps after it ran and failed for want of an ECO database; the step stamps were
5 minutes for the ECO and 132 minutes for the flow to GDS.

A diagnostic copy of the ECO on the same database, stopped after the global route, showed the cause and the fix
(d8fc641):

- With every unchanged cell locked during legalisation, only the 194 new, resized and moved cells were placed (86 um
  of displacement in all), and 394 nets were to be rerouted.
- The global route still stopped, with one gcell edge of M2 over capacity by one track (total overflow 1 on
  M2, none elsewhere, 1,558 um of new wire). The detailed route resolves such local overflow, so the ECO now calls
  ``global_route -end_incremental -allow_congestion`` and goes on with the warning GRT-0115. The sign-off
  command's routing and DRC checks judge the result.
- One of the three V1-corner cells had no free site beside it, and the locked legalisation would have put it back.
  A cell moved for a V1 corner now goes to the nearest free spot an odd number of sites away, within 20 um (3.94 um
  for that cell).

V1 corners
==========

Run 15's one DRC fault (V1.S.2, corner-to-corner spacing of two V1 cuts, 23 nm, at 108.65, 78.67 um) is a via of
the router on the clock pin of a clock gate, ICGx8DC SLVT, whose LEF pin carries a V1 cut and an M2 bar of its own.
The router's pin access put its VIA12 18 nm diagonally from that cut; the router does not model that spacing and
reported no violation. ``flow/eco_v1_corner.tcl`` decodes the routed wires of every cell whose master has V1 cuts
and lists each routed V1 cut that stands corner to corner within 23 nm of one of the cell's own. On run 15's routed
database it listed four places, all on clock pins of clock gates, and the deck's one among them; a KLayout probe of
the GDS (V1 of cells against V1 of routed vias, corner pairs only) gave the same four. All four gates stood on
sites at x = 54 nm modulo 108 nm (215 of the 454 gates); none of the 239 gates on the other parity had one. On run
16's routed database it listed three, at three of run 15's four gates.

The sign-off DRC runs its deck on 80 of the die's 400 windows, so a fault that the router leaves is found or missed
by where it falls; the ECO repairs every place that the listing finds, and counts the places again after its
detailed route (FLW 732 if any remain).

Run 16e: the ECO of d8fc641 on run 16's routed database
=======================================================

``make resume-signoff`` at d8fc641 in run 16's checkout found the flow to GDS up to date (it merged the GDS of the
routed database again) and ran the ECO, the views, the sign-off run and the own checks. The ECO found setup at
+19.2 ps and hold at +1.8 ps on the extraction, repaired no slew or capacitance miss, inserted 141 hold buffers for
195 endpoints below its 10 ps margin, found no setup miss, and moved the three V1-corner gates (0.054, -3.942 and
0.054 um). Legalisation with the 62,769 unchanged cells locked placed the 194 others, 394 nets were rerouted, and
the global route went on past its one overflow (GRT-0115). The detailed route took 41.7 minutes (pin access 11
minutes, then four passes with 347, 35, 34 and 0 violations, 27.8 GB at the peak), with 359,522 um of wire, and no V1
corner was left after it. The ECO step took 69.6 minutes with its final report and GDS, the views 7.6 and the
sign-off run 26.9.

The sign-off run on the ECO result gave **SIGNOFF OPEN, 28 passed**, open only on ``rebuilt`` (the committed Liberty
views are release 1.0's) and ``record`` (``runs/signoff.csv`` holds release 1.0's figures), the two items that
``signoff/pending`` lists until release 1.1 is built; lock, frozen, antenna and levels were not applicable (the lock
is compared only in the project's own checkout). ``runs/16_signoff.txt`` has the summary. The own checks that
``make resume-signoff`` runs after it all passed: ``make fanout`` (25 sinks at most), ``make vt`` (SLVT 6.14%),
``make clocks``, ``make scan-shift`` (every chain shifted through the routed netlist with no wrong or unknown bit),
``make xprop``, ``make utilisation`` (54.2% at the start), the own checks' failure demonstrations and the unit tests,
in 8.0 minutes. ``make check-floorplan`` on run 16's ``3_place.odb``, run afterwards, passed every item. A second
draw of the DRC windows, ``signoff run signoff/wse_engine.toml -D variant=base_eco --only drc --seed 2``, passed on
another 80 windows (some may repeat the first draw's), with 55,262 markers in the 15 rules that stock blocks break
too.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (release 1.0)
     - run 15 (trial)
     - run 16e
   * - power on the bench workload, TT
     - 99.9 mW
     - 87.6 mW
     - 88.1 mW
   * - clock trees and gates (``make power-split``)
     - 24.0 mW
     - 11.7 mW
     - 12.3 mW
   * - setup slack, SS / TT / FF (func)
     - +15.1 / +99.8 / +131.4 ps
     - +37.8 / +110.1 / +140.5 ps
     - +34.1 / +152.3 / +217.0 ps
   * - hold slack, worst
     - +3.7 ps
     - -0.56 ps (SS)
     - +8.7 ps (FF)
   * - register clock-pin slew, TT
     - 59.7 ps
     - 61.3 ps
     - 57.5 ps
   * - core_clk insertion, skew at SS (``make clocks``)
     - 337.0 ps, 69.6 ps
     - 319.2 ps, 68.0 ps
     - 321.1 ps, 63.0 ps
   * - axi_clk insertion, skew at SS
     - 316.9 ps, 6.8 ps
     - 344.2 ps, 50.6 ps
     - 342.3 ps, 49.2 ps
   * - crossing skew at SS
     - 36.8 ps
     - 70.2 ps
     - 65.3 ps
   * - static IR drop, VDD / VSS
     - 1.47% / 1.84%
     - 1.52% / 2.02%
     - 1.52% / 2.02%
   * - SLVT share (``make vt``)
     - 10.70%
     - 6.23%
     - 6.14% (3,867 of 62,963)
   * - fanout of the enable, coefficient and shift copies (``make fanout``)
     - 25 sinks
     - 25 sinks
     - 25 sinks
   * - DRC (deck on 80 of 400 windows)
     - 0
     - 1 (V1.S.2)
     - 0
   * - routed wire
     - 370,908 um
     - 357,877 um
     - 359,520 um
   * - core_clk tree cells below the port (``make picture-tree``)
     - 3,827 in 10 levels
     - 1,585 in 8 levels
     - 2,026 in 8 levels

``make power-split`` on this sign-off run (``runs/16_power_split.txt``) puts 3.9 mW in the tree above the gates,
5.2 mW in the 1,304 cells below them (877 leaf buffers and the delay buffers behind the gates), 3.1 mW in the gates
and none in balancing loads. The 279 leaf buffers that the 35 ps split adds over run 15 cost about 0.6 mW and bought
the clock-pin slew back under 60 ps. ``runs/16_routed.png`` is the routed picture and ``runs/16_tree.png`` the
tree by level (``runs/16_tree.txt``), beside release 1.0's ``runs/14_routed.png`` and ``runs/14_tree.png``.

Stage times
===========

Before: run 14's flow steps from their logs (the build of release 1.0, 8 threads), whose ``make signoff`` was
resumed twice and has no step stamps; a clean ``make signoff`` of release 1.0's flow (0c28f6c) took 350.7 minutes
in all. After: run 16's ``make signoff`` (flow to GDS, clean, 8 threads) and run 16e's ``make resume-signoff``
(ECO to the end), from the step stamps in ``build/flow/stage_times.txt`` and the flow logs (``make stage-times``).

.. list-table::
   :header-rows: 1

   * - step
     - run 14 (release 1.0)
     - run 16 and 16e
   * - synthesis, floorplan, placement
     - 24.6 min
     - 17.5 min
   * - tree step
     - 49.9 min
     - 15.7 min
   * - global route
     - 26.6 min
     - 20.5 min
   * - detailed route
     - 99.3 min
     - 70.1 min
   * - fill, final report, GDS
     - 11.4 min
     - 7.1 min
   * - flow to GDS
     - 211.8 min (logs)
     - 131.4 min (stamps)
   * - ECO passes (repair, detailed route, final report, GDS)
     - two passes; in the clean make signoff of 0c28f6c the second took 64 minutes, 48 of them in detailed route
     - one pass, 69.6 min (41.7 in detailed route)
   * - views
     - not stamped
     - 7.6 min
   * - sign-off run
     - not stamped
     - 26.9 min
   * - own checks
     - not stamped
     - 8.0 min
