=====================================================
Run 21: release 1.2's second ECO version and its build
=====================================================

Run 20's patch copied each changed register's whole fan-in cone and did not route where ``u_regs`` is dense (record
"Run 20"). The second version of the ECO (commit 7d1076c) changes how the cones are found, where the new cells go,
how the new flops are clocked, and puts the new flops on the scan chains (plan record "Release 1.2 ECO plan").

Second version of the patch
===========================

``cone_patch.py`` now reads the start netlist from the routed database (``base_eco/6_final.v``), simulates both
netlists on 4,096 random words with the cells' Liberty functions, and reuses each start net whose value equals a
net of the new cones (or its complement, through one new inverter). Every reused pair is proved equal with Yosys
``equiv_simple`` before it is used; none was refused. Buffers of the resynthesised netlist are not copied.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 20
     - Second version
   * - new combinational cells
     - 285 (80 synthesis buffers)
     - 123 (2 inverters), on 66 reused start nets
   * - new cells in ``u_regs`` (three sticky flops and three read-data bits)
     - 80
     - 19
   * - old cone cells left unloaded in place
     - 17
     - 7
   * - nets whose wires were destroyed for rerouting
     - 449
     - 251 without scan, 277 with scan

The placement now keeps one free site on each side of a new cell, and a new flop's output pulls neither way, so
stage 3's flag flop stays in its stage and the wire to ``u_regs`` is buffered by repair. Each new flop is clocked
from the leaf net that serves the nearest start flop on a free-running branch: the 39 flops sit 0.6 to 3.3 µm from
a flop of their leaf, against up to 43.6 µm in run 20. ``scan_insert.tcl`` swaps the new flops for SDFH cells and
stitches them into the chains (1,740 or 1,741 flops before, 1,745 or 1,746 after). A start net that lost a load (the
scan links that now end at a new flop, the old read-data inputs; 17 nets) stays free during repair, so repair
buffered the one scan link whose new branch broke the slew limit on placement estimates (two buffers).

Run 20c: the first trial of the second version
==============================================

The scripts of 7d1076c without scan ran on run 20's rebuild of release 1.1 (the dev build). After placement the
new paths had +261.5 ps of setup slack and +16.4 ps of hold slack on estimated parasitics, and the detailed route
converged in five passes (774, 153, 132, 2 and 0 violations) in 32 minutes at a peak of 27.7 GB. The run then
stopped with signal 11 in ``global_route -end_incremental``: the ECO script had been edited while it ran, and
OpenROAD reads its script command by command, so it went on at the wrong place of the changed file. Nothing was
written and nothing was judged. The lesson is kept in the flow notes of this record: a running script is never
edited. The scan version was then run up to the detailed route only (4 threads), to check the stitching and the
repair of the freed nets.

Run 21: make signoff of 7d1076c
===============================

``make signoff`` of a clean clone of 7d1076c, ``build/`` linked to an empty cache folder, on 8 threads, started at
01:50 UTC. Its steps so far (``build/flow/stage_times.txt``): flow to GDS 158.4 minutes, release 1.1's ECO 59.8,
views 6.9, sign-off run 27.8; the release 1.2 branch started at 05:28 with the synthesis of the patched copy and its
ECO at 05:32. The minutes are longer than run 19's because CI, a DRC draw and the trial of the scan stitch shared the
machine during the flow, and the release 1.2 ECO during release 1.1's sign-off run.

Release 1.1's part repeated run 19: the detailed route's passes ended with 17,782, 1,948, 772, 9, 1, 1 and 0
violations, the ECO's with 347, 35, 34 and 0, and release 1.1's sign-off run inside ``make signoff`` gave SIGNOFF
PASS, 30 passed (lock, frozen, antenna and levels not applicable).

In the release 1.2 branch, ``cone_patch.py`` wrote the same edit list as the trial, byte for byte (123 cells on 66
proved start nets, 39 flops, 3 reconnected read-data pins), and ``scan_insert.tcl`` stitched the 39 flops:

::

   scan_insert: chain lengths before 1741 1741 1741 1741 1740 1740 1740 1740
   scan_insert: chain lengths after 1745 1745 1746 1746 1746 1745 1745 1745
   eco_sat: 17 start nets lost a load and stay free during repair
   eco_sat: wires of 277 nets destroyed

The ECO's detailed route converged in five passes (1,082, 253, 231, 12 and 0 violations), slower than the trial's
because release 1.1's own checks shared the machine. The ECO's own count and its timing on its own extraction:

::

   eco_sat: cells added: 2 buffers for slew and timing
   eco_sat: cells added: 123 logic
   eco_sat: cells added: 39 flops
   eco_sat: cells moved 0, removed 0, left unloaded 7
   eco_sat: start nets whose wires were destroyed 113, new nets 164
   eco_sat: start nets whose wiring changed in the end 215
   eco_sat: routed, extracted, new paths: worst setup slack 269.1 ps, worst hold slack 16.7 ps
   worst slack max 19.1
   worst slack min 8.6

Two nets break the 320 ps slew limit on that extraction (14 pins in all):

.. list-table::
   :header-rows: 1

   * - Net
     - Worst slew
     - Cause
   * - the scan link from start hold cell ``hold7638`` to ``g_stage[2].u_stage.u_arith.range_flags[5]``/SI
     - 437.4 ps
     - the link now reaches a new flop far from its old end; on placement estimates it was inside the limit, so
       repair buffered only the other long link (``window_range``), and the ECO repairs nothing after extraction
   * - stage 3's enable copy 6 (``u_stall.g_stage[2].g_copy[6].copy``, driven by the start inverter
       ``_63988_``, INVx1), to six clock-gate enables and two new cells
     - 337.5 ps
     - the net gained two loads of the range-delay enables and was rerouted; it stayed held through repair,
       because placement estimates had overstated such nets' slew in the trial (183 ps extracted in the start
       database)

Both will fail the sign-off run's electrical check. The fix is a repair round on the ECO's own extraction, as the
plan's step "extract, repair only the new paths" asks: free the start nets that the ECO touched and that break a
limit on extraction, buffer them and the new nets, legalise the new buffers and route again incrementally. The
enable copy's buffer adds delay to six clock-gate enable paths, whose slack the sign-off run must then show.

Release 1.2's sign-off run
==========================

The views were written, and ``signoff run signoff/wse_engine_sat.toml`` inside ``make signoff`` ended:

::

   SIGNOFF FAIL wse_engine_sat (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings,
   frozen, power, ir, parasitics, electrical, goals; open: rebuilt, record; not applicable: lock, antenna, levels
   figures: ... cell_area_um2=10533 wire_length_um=3.6317e+05 ... setup_slack_ns=0.028214 hold_slack_ns=0.004123

Passed: placement, size, grid, design, macros, bench, coverage, corners, slack (36 of 36), lvs, exceptions,
constrained, clocks (16 of 16, so the clock-pin slew miss of run 20 is gone), sdc, mutants, routing (6 of 6, so the
minimum-area patches of run 20 are kept), drc (its default draw of 80 windows) and faults. Lock is not applicable
in a clone outside the project's folder, and rebuilt and record are the two pending rows.

Nine of the failures have one cause. ``cone_patch.py`` gave each new inverter and its output net the same name
(``eco_sat_inverted_0`` and ``_1``, the two complemented start nets), so Yosys stops on the final netlist
("Cannot add cell `\eco_sat_inverted_0' because a signal with the same name was already created"), which fails
equiv, rtl, structure, crossings, frozen, power, ir and gatesim, and the goals that need their figures. The SPEF maps
both names to one index, so the parasitics check finds the two nets without parasitics. ``cone_patch.py`` now names
the cells ``eco_sat_inverter_N``; on the dev build's netlists its edit list is otherwise unchanged, and the fix has
not yet run through an ECO.

Electrical fails on the two slew misses above, at SS in both modes (14 pins over, worst 437.3 ps at
``g_stage[2].u_stage.u_arith.range_flags[5]``/SI against 320 ps).

Hold slack fell from +8.7 ps (release 1.1) to +4.1 ps, at SS in both modes, from ``scan_in[3]`` to the SI of a start
flop of stage 2; setup slack from +34.1 to +28.2 ps. Neither path was traced; both still pass.

Own checks and the end of the run
=================================

Release 1.1's own checks passed again (scan shift, xprop on RTL and netlist, utilisation, the check-fault
demonstrations, unit tests). On the ECO database, fanout, threshold voltage and clocks passed (core_clk insertion
322.5 ps and skew 63.1 ps, axi_clk 342.7 and 49.2 ps, crossing skew 64.3 ps), but scan shift and xprop on the netlist
failed on the same name clash: the scan-shift check found all 13,963 scan flops on the chains and both lockup
latches, and then its simulator refused the netlist ("'eco_sat_inverted_0' has already been declared in this
scope"). ``make signoff`` exited with status 2 after 337.0 minutes (flow to GDS 158.4, ECO 59.8, views 6.9, sign-off
run 27.8, own checks 13.7, waiting for the release 1.2 branch 68.9, its own checks 1.4).

Not run
=======

The repair round on the ECO's extraction, a new ECO with the renamed inverters, the further DRC draws over the
windows of the new cells and wires, the picture of the ECO, the views of release 1.2 in ``views/release_1.2/``,
``signoff run --record`` and ``--release`` of the ECO configuration. The DRC coverage
script (``make eco-sat-drc-coverage``) was run once on a draw of release 1.1's layout with a list of another
layout's objects, where it failed as it should, since one draw judges 80 of the 400 windows.
