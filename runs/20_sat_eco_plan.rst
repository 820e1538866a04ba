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
the W1C logic and the read multiplexer of three bits: about 135 gates before repair, so about 175 cells. Timing and
slew repair of the new paths may add buffers and hold cells on top. The sign-off goal on ``cells_added`` is set from
the first trial (section Figures).

Placement and wires
===================

Each new cell is placed in free sites next to what it connects to, with every start cell locked during
legalisation. The range flop sits by the window's column and row counters, the delay and the event flops by the
stage's point flags and cycle-9 register, and the sticky bits by ``u_regs`` in the middle third of the south band.

``sat_flag`` is registered at its stage and sent to ``u_regs`` as a two-cycle pulse on core_clk, so the long wire
from a stage to the register file is a plain register-to-register path from core_clk to axi_clk. Stage 3 lies in
the east column, about 150 µm from ``u_regs``. The path has one core_clk period (833 ps) at worst, since axi_clk's
rising edges fall on every other core_clk edge, which leaves room for a buffered wire of that length. The hold
side of the crossing is met as for the other crossing paths, with hold cells where the skew needs them.

Clock and scan
==============

The new flops are clocked from the leaf of their own clock that serves the nearest existing flop on a
free-running branch of the same unit: the point flags of the stage, and the sticky bits of ``u_regs``. They are
the only new clock sinks, so ``[frozen]`` keeps ``clock_tree`` and names them under ``except``. No clock gate or
tree buffer is added.

The new flops are left out of scan. Stitching them into the chains would change the scan nets of release 1.1
and the chain lengths that the scan-shift check and the hand-off record give, for 39 of about 14,000 flops. Their
faults are observable through STATUS reads in functional mode. This is a weakness of release 1.2 and is listed in
the README.

Checks
======

- The patched bench (``eco/sat_status/tb.patch``) checks the flags against its model in every STATUS read and in
  the cases that the change calls for: a clip only in stage 1 and only in stage 3, positive and negative, a clip only
  in a halo column, a stage above ACTIVE_S, a clear and an event at one edge, each reset alone with a flag set, a
  stall on ``m_axis`` on a clipped point, and the read-timing rule of the interface document.
- ``signoff run signoff/wse_engine_sat.toml``: equiv proves the ECO netlist against the resynthesised patched RTL,
  rtl matches it against the patched RTL, and frozen compares the result with release 1.1's database.
- The own checks run on the ECO database too: scan shift (the chains are those of release 1.1), xprop on the ECO
  netlist, fanout, threshold voltage and clocks.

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
