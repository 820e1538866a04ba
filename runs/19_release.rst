=============================================
Runs 18 and 19: the build of release 1.1
=============================================

Release 1.1 is commit 764a50b (tag v1.1). It was judged on run 19, one ``make signoff`` of a clean checkout of
764a50b in a single invocation on 8 threads, followed by ``signoff run signoff/wse_engine.toml --release`` in the
project's checkout at 764a50b with ``build/`` pointing at run 19's build folder: **SIGNOFF PASS, 31 passed**, with
frozen, antenna and levels not applicable (``runs/19_signoff_release.txt``).

Run 18: the build that gave the committed views and the record
==============================================================

Run 18 was ``make signoff`` of a clean checkout of e89ac2c (the flow of d8fc641, with the two pending rows of the
views and the record) in a single invocation on 8 threads. Its steps: flow to GDS 142.6 minutes (detailed route
71.7 minutes, 26.5 GB at the peak, seven passes ending 1,141, 441, 9, 1, 1 and 0 violations, as in run 16), ECO
65.3, views 5.1, sign-off run 20.2, own checks 7.5, whole run 240.7 minutes. Its sign-off run gave SIGNOFF OPEN, 28
passed, open only on the two pending rows, with the figures of run 16e to the last digit (power 88.13 mW, setup
+34.1 ps, hold +8.7 ps, cell area 10,508 um2, wire 3.5952e+05 um), and every own check passed. Its LEF and both
Liberty views were copied into ``views/`` (d351f07) and the pending file was removed; ``signoff run --record`` on
run 18's build wrote ``runs/signoff.csv`` (764a50b, SIGNOFF PASS, 30 passed, ``runs/18_signoff_record.txt``).

Run 18's build folder was on a machine that was replaced before the release run, so the release was built again
from 764a50b as run 19. Run 18's pictures were pixel-identical to run 16's; they were not committed, and run 19's
are (below).

Run 19: the release build
=========================

``make signoff`` of a clean clone of 764a50b, ``build/`` linked to an empty cache folder, exit status 0. The step
stamps of ``build/flow/stage_times.txt`` (``make stage-times``):

.. list-table::
   :header-rows: 1

   * - step
     - run 19 (release 1.1)
     - run 18
     - run 14 (release 1.0)
   * - flow to GDS
     - 89.5 min
     - 142.6 min
     - 211.8 min (flow logs; resumed twice, no stamps)
   * - ECO
     - 33.2 min, one pass
     - 65.3 min, one pass
     - two passes; the second took 64 min in the clean make signoff of 0c28f6c
   * - views
     - 2.6 min
     - 5.1 min
     - not stamped
   * - sign-off run
     - 8.7 min
     - 20.2 min
     - not stamped
   * - own checks
     - 5.0 min
     - 7.5 min
     - not stamped
   * - whole ``make signoff``
     - 139.2 min
     - 240.7 min
     - 350.7 min (clean make signoff of 0c28f6c)

Run 19 ran on the replacement machine, which is faster per thread than run 18's: the same steps with the same
thread count took 58% of the time, and every count below is the same as in runs 16 and 18. Minutes from different
machines are not comparable; the counts are.

Flow logs: the tree step took 11.4 minutes and inserted 4,783 delay cells in its hold repair; global route 13.5
minutes, no overflow, 892 hold buffers; detailed route 45.8 minutes (722% CPU, 26.6 GB at the peak), seven passes
with 17,782, 1,948, 772, 9, 1, 1 and 0 violations in the log, and 359,333 um of wire and 616,091 vias, as in runs
16 and 18. The first three counts differ from those that run 16's record gives (10,673, 1,141 and 441); run 16's log
is gone with its machine, so whether those were read from other lines of the log was not checked. The routed
result is the same: equal wire, vias, sign-off figures and pictures. The ECO found the same three V1 corners and moved the same three clock gates
(0.054, -3.942 and 0.054 um), inserted 141 hold buffers, locked 62,769 unchanged cells during legalisation,
rerouted 394 nets after a global route that ended with GRT-0115 (congestion allowed, as designed), routed them in
four passes (347, 35, 34 and 0 violations) to 359,522 um of wire, and left no V1 corner.

The sign-off run inside ``make signoff`` gave **SIGNOFF PASS, 30 passed** (lock not applicable outside the project's
checkout; ``rebuilt`` held the rebuilt LEF and Liberty views equal to the committed ones, and ``record`` held the
figures equal to ``runs/signoff.csv``): bench updates per cycle 2.4375, synthesised cells 56,580, die 36,709 um2,
cell area 10,508 um2, wire 3.5952e+05 um, power 88.13 mW, setup +34.1 ps, hold +8.7 ps. The own checks all passed:
``make fanout`` (25 sinks at worst, on a coefficient shadow; 21 on a shift shadow, 20 on an enable copy; none over
48), ``make vt`` (SLVT 3,867 of 62,963 standard cells, 6.14%), ``make clocks`` (core_clk insertion 321.1 ps and skew
63.0 ps, axi_clk 342.3 ps and 49.2 ps, crossing skew 65.3 ps, all at SS), ``make scan-shift`` (8 chains, 13,924
scan flops and 2 lockup latches, no wrong or unknown bit), ``make xprop`` (RTL and netlist), ``make utilisation``
(54.186% at the start, aspect 1.618), the failure demonstrations of the own checks (13 passed as expected, 0 not)
and the unit and stage tests.

Release run
===========

``signoff run signoff/wse_engine.toml --release`` in the project's checkout at 764a50b, against run 19's build:
SIGNOFF PASS, 31 passed (lock 3 of 3 passed; frozen, antenna and levels not applicable). Its figures are those
above. Setup slack in the functional mode, worst of register and output paths, is +34.1 / +103.2 / +131.7 ps at SS /
TT / FF (sign-off figures ``setup_slack_func_*``); the register paths alone give +34.1 / +152.3 / +217.0 ps and the
output paths +51.9 / +103.2 / +131.7 ps. The README's table for run 16e gave the register-path figures at TT and FF
beside release 1.0's worst-of-both figures; the README now gives the worst of both for both releases. Register
clock-pin slew at TT 57.5 ps; static IR drop 1.52% on VDD and 2.02% on VSS. The notes that stay with the pass are listed in the README (Open): the DRC deck runs on 80 of the die's 400
windows, SRAM paths are estimates on typical-only views, and the activity leaves out glitch power.

Pictures
========

``make picture-routed picture-tree ROUTED_ODB=... TREE_ODB=...`` on run 19's ``base_eco/6_final.odb``:
``runs/19_routed.png`` and ``runs/19_tree.png`` with its legend ``runs/19_tree.txt`` (2,026 cells in 8 levels below
the port). Both pictures are pixel-identical to run 16e's (``compare -metric AE`` gives 0) and the legend is the
same; they stand beside release 1.0's ``runs/14_routed.png`` and ``runs/14_tree.png``. ``make picture-routed`` first
failed on the new machine because its output folder did not exist, while the script still printed that it wrote the
picture; the target now makes the folder, and the script fails (status 143) when no picture is written, which was
seen once with an output path in a folder that does not exist.

CI
==

``.ci/run`` in a clean clone of 764a50b with an empty HOME passed in 700 s on the replacement machine.
