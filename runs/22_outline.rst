=====================================================
Run 22: release 1.1.1, laid out on the frozen outline
=====================================================

Why
===

The requirements (section Targets) give the outline as a 1.6:1 rectangle at 54% starting utilisation, and the job
is done when sign-off passes inside the outline fixed at RTL freeze: the die of the first full pass on the frozen
RTL (run 06), 241.488 x 152.550 um. Releases 1.0 and 1.1 have a die of 242.352 x 151.470 um, 1.6:1 and within the
frozen area (36,709 of 36,839 um2) but 0.864 um wider. The floorplan had held the area alone, and so had the
specification's limits; these now hold the die's width and height as well.

What changed (50d24a1)
======================

* ``flow/outline.tcl`` reads the three outline goals (``die_width_um``, ``die_height_um``, ``die_area_um2``, each a
  maximum) from the specification's limits and stops if any is missing or given twice.
* ``flow/floorplan.tcl`` keeps only row counts whose die fits in width, height and area, and takes the one nearest
  to 54%: 543 rows (546 would be nearest, but any 1.6:1 die of 544 rows or more is wider than 241.488 um). Die
  241.488 x 150.930 um, core 237.168 x 146.610 um, 54.6% at the floorplan (19,002 um2 of cells, scan flops at their
  final size, and SRAMs).
* ``scripts/check_floorplan.tcl`` gains the item ``outline`` from the same reader. ``make
  check-floorplan-outline-fails`` (in ``make ci``) gives a copy of the globally placed design release 1.1's die and
  expects ``aspect`` to pass and ``outline`` to fail. Its output in CI at 78842d3::

    outline_die: die set to 242.352 x 151.470 um
    check_floorplan: PASS aspect                 1.6000 (die 242.352 x 151.470 um, core 237.168 x 146.610 um)
    check_floorplan: FAIL outline                die 242.352 x 151.470 um, 36709.1 um2, inside 241.488 x 152.55 um, 36839 um2 at most
    check-floorplan-outline-fails: the wide die passed the ratio and was rejected on the outline, as expected

  On the new layout's placed database the same check gives ``PASS outline die 241.488 x 150.930 um, 36447.8 um2``.
* ``scripts/power_sources.tcl`` on the new floorplan database gives the same 15 VDD and 8 VSS feed points as
  before, so ``[power]`` of ``signoff/wse_engine.toml`` keeps its values.
* Release 1.2's ECO (``eco/sat_status``) is taken out of ``make signoff``, ``make clean`` and CI; it runs at
  b2f8f0e.

Nothing else of the flow, the constraints or the RTL changed between release 1.1 (764a50b) and 50d24a1.

Run 22: make signoff of a clean clone of 50d24a1
=================================================

``make signoff`` in a clean clone, ``build/`` linked to an empty cache folder, 8 threads, started 17:50 UTC. It
ended with exit status 2 after 173.1 minutes (flow to GDS 104.2, ECO 42.1, views 4.4, sign-off run 15.1, own
checks 7.3; CI's run shared the machine during placement and the tree step).

.. list-table::
   :header-rows: 1

   * - step
     - run 22
     - run 19 (release 1.1)
   * - tree step
     - 18.6 min; 1,812 hold buffers; core_clk sinks 307.1 to 371.2 ps after 256 delay buffers (placement parasitics)
     - 11.4 min; 4,783 delay cells
   * - global route
     - no overflow (M2 31.6%, M3 25.9%); 854 hold buffers; setup met
     - no overflow; 892 hold buffers
   * - detailed route
     - 46.2 min, 26.6 GB, seven passes: 19,267, 2,087, 1,084, 13, 1, 1, 0
     - 45.8 min, seven passes
   * - ECO
     - 5 V1 corners found, 4 cells moved, 315 nets rerouted, four passes (342, 39, 30, 0); 149 hold buffers;
       **one V1 corner left** (FLW-0732)
     - 4 passes

Its sign-off run: **SIGNOFF FAIL, 27 passed**; failed clocks and record, open rebuilt (a pending row, as is record);
lock not applicable in the clone (no lock beside it), frozen, antenna and levels not applicable.

* clocks: ``slew/func/TT`` and ``slew/shift/TT``, 71.483 ps against 60 ps at ``u_tile.run_start``'s clock pin; 8 of
  13,926 register clock pins over, all on ``clknet_leaf_9_core_clk_regs``, a BUFx16f with 32 ungated registers
  spread from ``u_tile`` to stage 2 (74.7 ps at SS on the flow's extraction, read with a script of the session on
  the ECO database).
* Every other check passed, among them slack 36/36 (setup +25.9 ps at SS, hold +8.9 ps at FF), electrical, drc
  (80 windows), lvs, ir (VDD 1.44%, VSS 1.55%), power 88.58 mW, and the goals, die width 241.49 and height 150.93
  um among them.
* Own checks: all passed (fanout, vt, clocks: core_clk 319.5 / 59.3 ps, axi_clk 344.4 / 50.2 ps, crossing 65.9 ps;
  scan shift, xprop, utilisation 54.58%, the failure demonstrations, unit tests).

The V1 corner left by the ECO sits on ``g_stage[0].u_stage.u_rowbuf.u_staging.g_slice[4].u_gate.u_icg``
(ICGx8DC, 2.592 um wide, on an odd site) at (36.072, 81.720) um. The flow's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``), run on a 6 x 6 um clip of run 22's GDS around it, marks V1.S.2
there. The sign-off DRC's 80 windows did not hold it. Its row and the four rows above and below have no gap of the
cell's width within 20 um.

Fixes (2e55f61, ca68782)
========================

* ``flow/eco_leaf_split.tcl``: the ECO splits every clock leaf with a register clock pin over ``ECO_LEAF_SLEW`` =
  56 ps at SS (SS is 1.04 to 1.06 times TT on these pins); the half of the sinks farther from the buffer moves to a
  new buffer of the same master at its centre, before the repair. On run 22's routed database: leaves 9, 6 and 5.
* ``flow/eco_v1_corner.tcl``: decap cells count as free space, four rows either way are searched, and a cell with
  no spot moves one site by pushing the cells between it and the nearest gap of one site (one neighbour here), or
  else is mirrored; ``flow/eco.tcl`` counts orientation in its change list.

Run 22b: the ECO and the steps after it again
=============================================

``make resume-signoff`` in run 22's clone after ``git pull`` to ca68782: the flow to GDS was up to date (its inputs
are the same as at 50d24a1; ``make -n final`` ran nothing), and the ECO, views, sign-off run and own checks ran
again.

ECO (37.0 min): 3 leaves split (clknet_leaf_9, 6 and 5 of core_clk_regs; worst sink slews 74.8, 57.0 and 59.6 ps
at SS), 5 V1 corners found, 5 gates moved (one by pushing its neighbour ``_57415_`` one site), 154 hold buffers and 3
repair buffers, 339 nets rerouted in four passes (493, 43, 27, 0), and no V1 corner left.
``scripts/drc_clip.py`` on its GDS finds no V1.S.2 at the five gates (6 um clips).

Its sign-off run: **SIGNOFF FAIL, 27 passed**; failed slack and record, open rebuilt. The clock-pin slew passed at
53.7 ps (``g_stage[2].u_stage.u_window.row[1]``, 0 of 13,926 over). Slack failed on one endpoint:
``g_stage[2].u_stage.u_rowbuf.u_staging.g_slice[3].bits[0]`` QN to ``g_stage[2].u_stage.u_rowbuf.read_last`` SI, a
scan hop, -6.6 ps at SS, -3.6 ps at TT, -1.5 ps at FF, in both modes. The pass repaired hold after the split on
nets without extracted parasitics. Setup +25.7 / +98.4 / +135.2 ps, power 88.62 mW, IR 1.44% / 1.56%, 63,417 cells.

Run 22c: a second ECO pass
==========================

``make eco FLOW_VARIANT=base_eco`` in the same build, after ``git pull`` to dfb9f10 (``make signoff`` now runs this
pass after the first and judges ``base_eco_eco``), then the views, the sign-off run and the own checks of
``base_eco_eco``.

Second pass (36.0 min including the final report and GDS): no leaf over the slew limit, no V1 corner, 5 hold
buffers, 10 nets rerouted in four passes (26, 15, 15, 0), no V1 corner after the route. Views 2.7 min.

``signoff run signoff/wse_engine.toml --record -j 12`` in the project's checkout at 82e8391 (the views of run 22c
committed, the pending rows of rebuilt and record removed), ``build/`` linked to run 22's build folder:
**SIGNOFF PASS, 30 passed**, with frozen, antenna, levels and record (written, not compared) not applicable, 12.1
minutes (``runs/22_signoff_record.txt``). Figures: setup +25.7 ps at SS (+98.4 at TT, +135.2 at FF, worst of
register and output paths), hold +10.0 ps at FF (+11.4 at SS), power 88.63 mW on the bench workload at TT (41.6 in
the SRAMs, 12.6 in the clock network), IR drop 1.44% on VDD and 1.56% on VSS, register clock-pin slew 53.7 ps at TT,
63,422 cells, cell area 10,560 um2, wire 365,338 um, die 241.488 x 150.930 um.

Own checks on ``base_eco_eco`` (3.8 min), all passed: fanout (worst 25 sinks, none over 48), Vt (SLVT 6.14%, 3,896
of 63,422), clocks (core_clk 319.5 / 59.3 ps, axi_clk 344.4 / 50.2 ps, crossing 58.1 ps), scan shift (13,924 flops
on eight chains of 1,741 or 1,740, two lockup latches, chains 3 and 4), xprop on the RTL and the netlist,
utilisation 54.58%, the failure demonstrations of the checks, and the unit tests. ``check_floorplan.tcl`` on run
22b's ECO database passed every item, the outline among them; it was not run on ``base_eco_eco``, whose second pass
moved no cell and added five hold buffers.

CI (``.ci/run`` in a clean clone, empty HOME): passed in 761 s at dfb9f10, with the second ECO pass sharing the
machine, and in 484 s at f58afc2.

Pictures of ``base_eco_eco/6_final.odb`` (``make picture-routed``, ``make picture-tree``: 2,110 cells in 9 levels
below the core_clk port, no balancing loads) were committed; run 23's pictures, equal to them pixel for pixel,
replace them (``runs/23_signoff.rst``).

Runs 22, 22b and 22c ran the steps of ``make signoff`` in one build, and the flow to GDS, whose inputs did not
change after 50d24a1, ran once. The recipe with two ECO passes ran clean in one invocation as run 23
(``runs/23_signoff.rst``), which signs release 1.1.1 off. The stage stamps of ``build/flow/stage_times.txt`` hold
all three runs, interleaved where run 22b's own checks and run 22c's second pass overlapped.

Release run
===========

``signoff run signoff/wse_engine.toml --release -j 12 --out build/signoff/release`` in the project's checkout at
e70731e (run 22c's record committed), ``build/`` linked to run 22's build folder: **SIGNOFF PASS, 31 passed**, with
frozen, antenna and levels not applicable, record passed against the committed figures
(``runs/22_signoff_release.txt``). This run did not sign release 1.1.1 off, since its build came from several
invocations; run 23 did, and tag v1.1.1 is on the commit that run 23 built.
