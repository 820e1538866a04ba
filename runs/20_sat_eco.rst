======================================================
Run 20: the first trial of release 1.2's ECO
======================================================

Run 20 rebuilt release 1.1's database from 764a50b's sources (``make final`` and ``make eco`` in a clean build folder
on 8 threads) and ran the first version of release 1.2's ECO (``make eco-sat-synth eco-sat``) on it. The start
database repeats run 19: the timing ECO inserted its hold cells, found and moved the same three V1-corner clock gates,
and the clock figures equal run 19's to the last digit (record "Release 1.1 database: hold cells and clock skews").
The flow to GDS took 2 h 40 min because other runs shared the machine (the function checks, CI and the ECO's own
trials), so its minutes are not comparable with run 19's.

The ECO's first attempt stopped in its detailed route, and its second ended with 216 routing violations. Release 1.2
is therefore not built, not judged by the sign-off command and not tagged.

Function checks
===============

``signoff run signoff/wse_engine_sat.toml --only lock,design,bench,coverage,mutants,faults`` on the patched copy
passed: lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 100% of lines and branches, mutants 2 of 2 (no
survivor in the default draw), faults 6 of 6 (the SRAM, golden and bench-model faults of release 1.1 planted in the
copy, and two new RTL faults: a range that counts the first halo columns, and a clear that beats the event).

Further draws of the mutants (``--only mutants --seed 2`` to ``5``, each with its own ``--out``) all passed their bars.
They drew seven mutants in the new logic (``window_range`` inverted in two stages, the event term stuck at 0, the
event inverted in the reset branch, the range flop's enable stuck at 0 and inverted), and the bench caught all seven.
They left eight survivors in release 1.1's logic. Three were observable at the ports and the release 1.2 bench now
kills them: stage credits that a run start no longer clears (a 32-tile run at ACTIVE_S 1 followed by a run at 3), a
COEF1 write without ``wstrb[2]`` (each single-byte write is read back) and a tlast error pulse of one cycle (wrong
tlast beats on both axi_clk phases). The other five change no port value under any input, by these arguments,
which rest on reasoning and simulation and not on a proof:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port sees it
   * - ``u_tile.col_q[4]`` inverted in ``col_q + 1``
     - the changed step is one cycle of 128 states from 0, so ``col_q == 126`` comes at the same steps
   * - stage 1 ``first_remaining[17]`` stuck at 0
     - first_remaining is H + 4, at most 65,539, below 2^17
   * - stage 2 row-buffer start column, bit 0 inverted
     - every word is still read 128 enabled cycles after its write; only words of rows before the run differ
   * - stage 2 write-word slice 4 loads in even columns too
     - the slice reloads the value it holds, except at a run start, where only rows before the run are affected
   * - stage 2 takes a credit that it does not have
     - the relabelled rows after the last tile carry drain data (p, pm1 and k all 0) or lie outside every output
       and flag column

ECO
===

``make eco-sat-synth`` synthesised the patched copy with the flow's settings into the variant ``base_eco_sat``.
``eco/sat_status/cone_patch.py`` compared the two netlists and wrote the edit list that ``eco/sat_status/eco_sat.tcl``
applies to release 1.1's database:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - new flops (12 in each stage, 3 in ``u_regs``)
     - 39
   * - new combinational cells of the copied cones
     - 285
   * - changed registers (read data of STATUS bits 10 to 12)
     - 3
   * - old cone cells left unloaded in place (read multiplexer of bits 10 to 12)
     - 17
   * - clock leaf nets that gain a sink
     - 6
   * - start cells moved in legalisation (all locked)
     - 0
   * - largest and mean distance from a new cell's wanted spot
     - 7.44 um, 1.37 um
   * - nets whose wires were destroyed for rerouting
     - 449

The 285 cells are more than the plan's 135, because a copied cone stops only at registers and ports: the read
multiplexer of the three read-data flops is copied whole with the coefficient and height bits it selects, and each
stage's clamp test is built again from the cycle-9 register instead of reusing the existing one.

New paths after placement, on estimated parasitics: worst setup slack +332.7 ps and worst hold slack +12.5 ps. The
detailed route ran three passes of about 14 minutes each (811, then 216 violations) and then stopped:

::

   [ERROR DRT-1231] Pin g_stage\[1\].u_stage.u_arith.u_stage5.g_slice\[1\].bits\[15\]$_DFF_P_/SI does not have access point
   Error: eco_sat.tcl, 567 DRT-1231

The pin belongs to a start flop whose net was not touched by the ECO. The tool notes for ECOs on routed blocks
describe the same stop and its remedy (destroy the wires of the nets named and route again).

Second attempt
==============

``eco_sat.tcl`` now catches DRT-1231, destroys the wires of every net of the cell named, and routes again, at most
three times. The second run of the same placement did so once (five nets of the flop), passed the pin-access step,
and routed, but did not converge: the first pass ended with 1,038 violations, and from the second pass on the count
stayed at 216 through 64 passes. The script then extracted and wrote ``6_1_fill.odb`` with the violations in place:

::

   eco_sat: routed, extracted, new paths: worst setup slack 353.5 ps, worst hold slack 12.0 ps
   eco_sat: cells added: 285 logic
   eco_sat: cells added: 39 flops
   eco_sat: cells moved 0, removed 0, left unloaded 17
   eco_sat: start nets whose wires were destroyed 130, new nets 324
   eco_sat: start nets whose wiring changed in the end 222

.. list-table:: Violations left by the detailed route (``eco_sat_route_drc.rpt``)
   :header-rows: 1

   * - Type
     - Count
   * - short
     - 90
   * - end-of-line keep-out
     - 72
   * - metal spacing
     - 32
   * - end-of-line spacing
     - 18
   * - cut spacing table
     - 4

Most of them lie in the south band between x = 100 and 130 µm and y = 0 and 60 µm, where ``u_regs`` sits and
where the copied read multiplexer of STATUS bits 10 to 12 was placed among start cells that were already dense; many
shorts pair a start net with an ``eco_sat_`` net on M2. Whole-design slack on the ECO's own extraction was +19.2 ps
setup and +7.6 ps hold. A database with shorts cannot pass sign-off, so it was not judged.

The next attempt should shrink the patch where it is crowded rather than route harder: give each changed read-data
flop its old D net ORed with the STATUS term (about three cells a bit) in place of a copy of the whole multiplexer,
reuse the existing clamp test of each stage where the netlists agree, and keep new cells off the sites next to start
pins.

Not run
=======

The sign-off run of the ECO configuration beyond the function checks (equiv, rtl, frozen, timing, layout, decks),
the views, the picture of the ECO, the DRC draws over the windows that hold the new cells, and a clean ``make
signoff`` of release 1.2. The new flops are plain flops off the scan chains in this version, against the
requirement of full scan (design review SR-7).

Partial sign-off of the second attempt
======================================

Each with its own ``--out`` on run 20's ``base_eco_sat`` database:

.. list-table::
   :header-rows: 1

   * - ``--only``
     - Verdict
     - Items
   * - ``frozen,equiv``
     - FAIL
     - equiv passed 6 of 6 (ECO netlist against the resynthesised patched RTL, scan_en held at 0). frozen passed
       6 of 7: cells_added 324, moved 0, removed 0, resized 0, and clock_tree with the 39 new sinks under except;
       it failed only because the except entry ``*u_arith.sat_flag*`` matched nothing (synthesis names that flop
       ``out_saturated``), and the entry is now removed
   * - ``timing``
     - FAIL
     - slack, corners, parasitics, electrical, sdc, constrained and exceptions passed (setup +32.6 ps, hold
       +8.7 ps); clocks failed on clock-pin slew at TT: 94.8 ps against 60 ps at
       ``g_stage[2].u_stage.u_arith.out_saturated$_SDFF_PN0_/CLK``, 34 of 13,965 pins over, because that flop was
       hung on a leaf whose nearest flop of its unit lies 43.6 µm away
   * - ``routing``
     - FAIL
     - Min_Area on M3 (1,340) and M4 (648) and two more: the script extracted parasitics before writing the
       database, which drops the router's minimum-area patches

``eco_sat.tcl`` now writes ``6_1_fill.odb`` before it extracts (commit after 6067fb9); that version ran end to end
on ``base_eco`` with the detailed route skipped, and has not been run with routing. The clock-slew miss needs each
new flop placed by its clock leaf or a leaf of its own; it is not fixed. Layout, decks and the full configuration
were not run.
