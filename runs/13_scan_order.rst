==============================================
Run 13: scan order with an arrival window
==============================================

Runs 11 and 12 routed slowly: the 0th detailed-route iteration took 102 and 74 minutes and left 23,835 and 21,243
violations, against 13,282 in run 06, and run 12 routed 438,478 um in that iteration against run 06's 372,262 um in
all. The largest change between run 06 and run 12 in the wiring is the scan stitch after the tree (run 10). It takes
the clock drivers of a strip in falling order of arrival, so consecutive drivers can lie anywhere in the 147 um tall
strip, and the nets into SI grow accordingly (HPWL of every net with an SI sink, measured with a short odb script)::

   run 12, placed (stitched by location)          85,936 um   829 nets over 20 um   all nets 305,273 um
   run 12, tree step before repair (by driver)   140,456 um  1,771 nets over 20 um  all nets 385,591 um

``SCAN_ARRIVAL_BIN`` (``flow/scan_restitch.tcl``) lets the stitch take the nearest driver among those within a
window of the latest one left, rather than the latest itself. A hop between drivers then captures up to that much
later than it launches.

Tree step, stopped before repair
================================

Each trial ran the tree step of run 12 on its placed database, on 4 threads, with ``CTS_STOP_BEFORE_REPAIR=1``.
The trial at 0 ps repeats run 12 exactly.

.. list-table::
   :header-rows: 1

   * - SCAN_ARRIVAL_BIN
     - HPWL into SI
     - all nets
     - hold endpoints below 10 ps
     - scan hops between drivers below 10 ps (negative)
   * - 0 (run 12)
     - 140,456 um
     - 385,591 um
     - 3,813
     - 327 (45)
   * - 10 ps
     - 80,275 um
     - 325,285 um
     - 4,712
     - 1,016 (249)
   * - 25 ps
     - 77,844 um
     - 323,021 um
     - 4,730
     - 1,045 (307)

A window of 10 ps takes 60,000 um (16%) off the whole design's HPWL and brings the nets into SI below their length
after the stitch by location, for about 900 more endpoints under the margin. A wider window gains little more.

Tree step and global route at 10 ps
===================================

The trial ``bin10f`` ran the whole tree step and global route of run 12 with ``SCAN_ARRIVAL_BIN=10``, on 4 threads.
The SRAM clocks, the axi_clk flops behind the lockup latches and the sizing passes came out as in run 12.

.. list-table:: End of the tree step (placement parasitics, ``flow/cts_post.tcl``)
   :header-rows: 1

   * - figure
     - run 12
     - bin10f
   * - delay cells of hold repair
     - 1,255
     - 1,665
   * - worst setup slack, TNS
     - -11.2 ps, -20.3 ps
     - -17.8 ps, -17.8 ps
   * - worst hold slack
     - -3.5 ps
     - -3.9 ps
   * - core_clk sinks after the second sizing pass
     - 302.2 to 374.9 ps
     - 302.2 to 374.9 ps

.. list-table:: Global route (``5_global_route.rpt``, ``5_1_grt.log``)
   :header-rows: 1

   * - figure
     - run 12
     - bin10f
   * - wirelength
     - 541,317 um
     - 480,989 um
   * - usage of M2, M3, M5
     - 31.9%, 31.7%, 10.4%
     - 31.1%, 26.6%, 5.2%
   * - overflow
     - 0
     - 0
   * - hold buffers added (endpoints)
     - 1,145 (1,229)
     - 682 (655)
   * - hold cells of tree step and global route together
     - 2,400
     - 2,347
   * - worst setup slack, TNS
     - +0.26 ps, 0
     - +0.49 ps, 0
   * - antenna violations
     - 0
     - 0

With the window, global routing is 11% shorter, M3 and M5 carry less, and the hold cells of both steps together
stay as many as before, since the shorter hops need fewer buffers at global route. ``flow/config.mk`` sets
``SCAN_ARRIVAL_BIN`` to 10 ps from 51c45bb on. The trial's detailed route (same global-route database, 7 threads)
was started beside run 12 to see whether the shorter wiring routes faster. Its 0th iteration reached 30% after
13 minutes with 4,141 violations and 50% after 29 minutes, against 11.6 and 22.4 minutes (4,657 violations at 30%)
for run 12 on 8 threads. The shorter scan wiring therefore does not make detailed routing noticeably faster, and
the cause of the slow route is still open. The window stays in the flow for its shorter wire and its setup margin.
At 01:50 the kernel stopped run 12's router for want of memory while this trial's router ran beside it, and the
trial was then stopped by hand at 60% of its 0th iteration (37.8 minutes, 7,737 violations; run 12 had 8,463 at
60% after 29.7 minutes). Two detailed routes of this design do not fit in the machine's 47 GB together.

Double spacing on the gated subtrees
====================================

A second suspect lies in the clock nets. With every clock gate the root of a subtree of its own,
the tree builder gives a double-spacing rule (M2 and M3 at 0.036 um spacing for 0.018 um wires, up to M6) to 918
clock nets in run 12's global-route database, against the 8 nets of the core_clk and axi_clk trees::

   clock nets 2791, with a non-default rule 918
   rule CTS_NDR_0: M2 width 18 spacing 36, M3 width 18 spacing 36, M4 width 24 spacing 48, ...

85fcb58 takes the rule off the 910 gated-subtree nets at the start of the tree step's own script and keeps it on
the 8 others. How many nets had the rule in run 06 is not known, since its database is gone. Whether this, the scan window, or neither makes the detailed route faster is not yet
known: run 14, a clean ``make signoff`` of 85fcb58 with both (its checkout brought to 50fbf47, which changes a comment,
before the tree step), had not reached routing at the end of this work.

Run 14's tree step ended at 03:30 with the figures of the trial ``bin10f`` (1,665 delay cells, setup -17.8 ps, hold
-3.9 ps, core_clk sinks from 302.2 to 374.9 ps) and the rule taken off 910 nets::

   cts_post: double-spacing rule taken off 910 gated subtree nets

Its global route was running when this record was written.
