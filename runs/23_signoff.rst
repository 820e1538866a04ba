==========================================================
Run 23: release 1.1.1, one clean make signoff of 1b77878
==========================================================

What ran
========

``make signoff`` in a clean clone of 1b77878 (the recipe with two ECO passes, as committed at dfb9f10 and unchanged
since), ``build/`` linked to an empty cache folder, 8 threads, no other job on the machine. Started 2026-12-23 23:42
UTC, ended with exit status 0 after 163.5 minutes (``make stage-times``):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - flow to GDS (synthesis to ``6_final``, ``base``)
     - 77.0 (tree step 11.0, global route 10.7, detailed route 41.0)
   * - first ECO pass (``base_eco``)
     - 32.2
   * - second ECO pass (``base_eco_eco``)
     - 34.8
   * - views
     - 2.9
   * - sign-off run
     - 11.2
   * - own checks
     - 5.4

Flow and ECO
============

* Detailed route of ``base``: seven passes, 19,267, 2,087, 1,084, 13, 1, 1, 0 violations.
* First ECO pass: 5 V1 corners found; 3 clock leaves split (``clknet_leaf_9``, ``6`` and ``5`` of
  ``core_clk_regs``, worst sink slews 74.8, 57.0 and 59.6 ps at SS, 16 sinks moved from each); 5 clock gates moved
  one site, one of them by pushing its neighbour ``_57415_``; 3 repair buffers and 154 hold buffers; 339 nets
  rerouted in four passes (493, 43, 27, 0); no V1 corner after the route.
* Second ECO pass: no leaf over the slew limit, no V1 corner; 5 hold buffers; 10 nets rerouted in four passes (26,
  15, 15, 0); no V1 corner after the route.

These counts and ``6_final.def`` of ``base`` and of ``base_eco`` are the same as those of runs 22 and 22b (same
checksum), and every sign-off figure is the same as run 22c's: the recipe repeats exactly at 8 threads.

Sign-off run (inside make signoff)
==================================

``signoff run signoff/wse_engine.toml -D variant=base_eco_eco``: **SIGNOFF PASS, 30 passed**; lock not applicable
(the clone has no lock beside it), frozen, antenna and levels not applicable; ``rebuilt`` passed, so the committed
views equal the ones this run built, and ``record`` passed against ``runs/signoff.csv``. Its lines are in
``runs/23_signoff.txt``.

Figures: setup +25.7 ps at SS (+98.4 at TT, +135.2 at FF), hold +10.0 ps at FF (+11.4 at SS, +11.5 at TT), power
88.63 mW on the bench workload at TT (41.6 in the SRAMs, 12.6 in the clock network), IR drop 1.44% on VDD and 1.56%
on VSS, register clock-pin slew 53.7 ps at TT, 63,422 cells, cell area 10,560 um2, wire 365,338 um, die 241.488 x
150.930 um, 0 router violations, 0 DRC markers in the 80 windows judged.

Own checks on ``base_eco_eco``
==============================

All passed: fanout (worst 25 sinks, none over 48), Vt (SLVT 6.14%, 3,896 of 63,422), clocks (core_clk insertion
319.5 ps and skew 59.3 ps, axi_clk 344.4 / 50.2 ps, crossing skew 58.1 ps, at SS), scan shift (13,924 flops on eight
chains of 1,741 or 1,740, two lockup latches), xprop on the RTL and the netlist, utilisation 54.58% and ratio 1.618
at the floorplan, the failure demonstrations of the checks, and the unit tests.

Release run
===========

``signoff run signoff/wse_engine.toml --release -j 12 --out build/signoff/release`` in the project's checkout at
1b77878 (the commit this run built, with no change), ``build/`` linked to this run's build folder: **SIGNOFF PASS, 31
passed**, with frozen, antenna and levels not applicable; lock passed against the specification's locked files, and
record passed against the committed figures (``runs/23_signoff_release.txt``). The same command in the clone itself
gave SIGNOFF PASS, 30 passed, with lock not applicable. Release 1.1.1 is tagged v1.1.1 on 1b77878.

Pictures
========

``make picture-routed`` and ``make picture-tree`` on ``base_eco_eco/6_final.odb`` of this run:
``runs/23_routed.png``, ``runs/23_tree.png`` and its legend ``runs/23_tree.txt`` (2,110 cells in 9 levels below the
core_clk port). They equal run 22c's pictures pixel for pixel (ImageMagick ``compare -metric AE``: 0).

V1 corners
==========

``scripts/drc_clip.py`` on this run's ``base_eco_eco/6_final.gds`` with the flow's KLayout deck, rule V1.S.2, 6 um
clips around the five clock gates that the first ECO pass moved ((107.172, 63.522), (36.072, 81.720), (107.892,
78.642), (192.672, 47.862) and (193.140, 88.902) um): PASS at all five. The rest of the die is judged only in the 80
windows of the sign-off DRC.

CI
==

``.ci/run`` in a clean clone of eed3d5b (this record committed) with an empty HOME: passed in 577 s.
