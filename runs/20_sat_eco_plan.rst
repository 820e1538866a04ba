=========================================
Release 1.2 ECO plan: saturation flags
=========================================

Release 1.2 adds one sticky flag per stage to STATUS (specification, section Saturation flags). It is made as an
ECO on release 1.1's routed database (``base_eco/6_final.odb`` of a ``make signoff`` of the frozen sources), so
release 1.1's RTL, bench, model, test data and flow scripts stay as they are. Every source change is a patch in
``eco/sat_status/`` that ``make eco-sat-src`` applies to a copy in ``build/eco/sat_status/src``. The ECO is a
script on the database, and ``signoff/wse_engine_sat.toml`` judges its result with the same limits, a
``[frozen]`` table and goals of its own.

Release 1.1 has no spare cells, so a metal-only ECO is not possible. This is an all-layer ECO with frozen
placement: new cells go into free sites, and no start cell moves or goes away.

New logic
=========

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Where
     - Flops
     - Function
   * - ``g_stage[s].u_stage.u_window``
     - 1
     - ``window_range``, loaded with the point flags: the centre is in rows 0 to H−1 of its tile and in
       columns 4·s to 127−4·s
   * - ``g_stage[s].u_stage.u_arith``
     - 9
     - ``range_flags``, the range bit carried beside the point flags to the cycle-9 register, with the same
       enables and the same reset at a run start
   * - ``g_stage[s].u_stage.u_arith``
     - 2
     - ``sat_seen`` and ``sat_flag``: the event (enabled cycle, range bit, 16-bit clamp active) held for two
       core_clk cycles
   * - ``u_regs``
     - 3
     - ``saturated_q``, the sticky bits on axi_clk with W1C clear
   * - ``u_regs``
     - 0 (3 changed)
     - read-data flops of STATUS bits 10 to 12 get a new D cone

With ``STAGES`` = 3 that is 39 new flops. The combinational part is the column range (two compares with
constants), the enable and reset selects of the delay, the clamp test of cycle 10 (six bits equal), the event gate,
the W1C logic and the read multiplexer of three bits: about 135 gates before repair, so about 175 cells.

The first version of the patch (run 20) copied each changed register's whole fan-in cone from the resynthesised
netlist: 285 cells, 80 of them synthesis buffers, with the read multiplexer of STATUS bits 10 to 12 copied whole
into the crowded ``u_regs`` band, where its detailed route did not converge. The second version, which release 1.2
uses, takes the start netlist from the routed database (``base_eco/6_final.v``) and reuses every start net that
computes the same function as a net of the new cones. ``cone_patch.py`` simulates both netlists on 4,096 random
words with the cells' Liberty functions, looks each new net up among the start nets by its value (or its
complement, through one new inverter), and proves every pair that it uses equal with Yosys ``equiv_simple``; an
unproved pair is refused and the walk goes on behind it. Buffers of the resynthesised netlist are passed through,
since repair buffers the new nets where they need it. On release 1.1's database this gives 123 cells (2 of them
inverters) on 66 reused start nets: 3 cells a bit for the 27 range-delay flops (the enable and reset select), 2
for each event and flag flop, 7 or 8 for each range flop, and 19 in ``u_regs`` in all. The clamp test of each
stage, the STATUS address decode and the old read multiplexer are reused. Seven cells of the old read cone of
bit 10 are left unloaded in place, since no start cell may be removed.

Placement and wires
===================

Each new cell is placed in free sites next to what it connects to, with every start cell locked during
legalisation and one free site kept on each side of a new cell, so that the router keeps its access to the start
pins beside it. A new flop's output pulls neither way in the placement: each flop stays with the logic in front
of it, and a flag that crosses the die is a wire that repair buffers. The range flop sits by the window's column
and row counters, the delay and the event flops by the stage's point flags and cycle-9 register, and the sticky
bits by ``u_regs`` in the middle third of the south band.

``sat_flag`` is registered at its stage and sent to ``u_regs`` as a two-cycle pulse on core_clk, so the long wire
from a stage to the register file is a plain register-to-register path from core_clk to axi_clk. Stage 3 lies in
the east column, about 150 µm from ``u_regs``. The path has one core_clk period (833 ps) at worst, since axi_clk's
rising edges fall on every other core_clk edge, which leaves room for a buffered wire of that length. The hold
side of the crossing is met as for the other crossing paths, with hold cells where the skew needs them.

Clock and scan
==============

Each new flop is clocked from the leaf net of its own clock that serves the nearest existing flop on a
free-running branch. In run 20 the leaf was taken from the nearest flop of the same unit, which hung stage 3's
flag flop on a leaf 43.6 µm away and broke the clock-pin slew limit. The new flops are the only new clock sinks,
so ``[frozen]`` keeps ``clock_tree`` and names them under ``except``. No clock gate or tree buffer is added.

The new flops are scan flops, as the specification asks for every flop (section Clocks and scan).
``eco/sat_status/scan_insert.tcl`` swaps each for the SDFH of the same drive and threshold voltage, legalises it
with every other cell locked, and stitches it into a chain of its own clock: the 36 core_clk flops among the
core_clk part of a chain and the three ``saturated_q`` flops after a lockup latch. It takes the nearest link whose
next flop shares the new flop's clock leaf, among the chains that may still grow, so that the chains stay balanced
to within one flop (1,740 and 1,741 flops before, 1,745 and 1,746 after). Since the new flops sit between x = 104
and 145 µm, the outer chains get long links (up to 109 µm); the hop from a new flop to the next one is a new net,
which the ECO's hold and slew repair covers.

Checks
======

- The patched bench (``eco/sat_status/tb.patch``) checks the flags against its model in every STATUS read and in
  the cases that the change calls for: a clip only in stage 1 and only in stage 3, positive and negative, a clip only
  in a halo column, a stage above ACTIVE_S, a clear and an event at one edge, each reset alone with a flag set, a
  stall on ``m_axis`` on a clipped point, and the read-timing rule of the interface document.
- ``signoff run signoff/wse_engine_sat.toml``: equiv proves the ECO netlist against the resynthesised patched RTL,
  rtl matches it against the patched RTL, and frozen compares the result with release 1.1's database.
- The own checks run on the ECO database too: scan shift (the chains of release 1.1 with the new flops), xprop on the
  ECO netlist, fanout, threshold voltage and clocks.

Figures
=======

The goals that the configuration holds, from this plan and its first trial:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_moved``
     - 0
     - placement is frozen
   * - ``cells_removed``
     - 0
     - the old read-data cones stay, since other bits share them
   * - ``cells_added``
     - to be set from the first trial
     - about 175 planned cells and the repair buffers
   * - ``nets_rerouted``
     - to be set from the first trial
     - the new nets, the existing nets that gain a load, and neighbours that the router moves
