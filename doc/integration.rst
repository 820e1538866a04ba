==============================
Integrating the cascade engine
==============================

The engine is delivered as one flat ASAP7 macro, ``wse_engine``, with its two
clocks, two resets, the input and output streams, the AXI4-Lite register port
and the scan port on its edges. This note gives what you need to place it in
the accelerator top level. The behaviour at the ports is given in the
interface document (Wave-stencil cascade engine interface) and the design in
the specification (Wave-stencil cascade engine).

Views
=====

``make views`` writes every hand-off view under ``build/views``. Each view is
rebuilt from the committed sources, so no view is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed layout with the kit's cells and the SRAM abstracts
   * - LEF abstract
     - outline, pins and obstructions on M1 to M7, supply pins on M8 and M9
   * - Liberty, SS and FF
     - one file for each corner, each written in a session of its own from an
       SDC without ``set_driving_cell``
   * - netlist
     - the scan-inserted netlist of the routed design
   * - SPEF
     - the extracted parasitics of each corner
   * - SDC
     - the functional and shift constraints of ``constraints/``

The SRAM (``fakeram7_64x256``) has a typical timing view only. Its arcs are
used at every corner with a 10% derate, so every figure that passes through an
SRAM pin is an estimate.

Clocks and resets
=================

``core_clk`` runs at 833 ps and enters on the south edge at the first pin from
the south-west corner, where the chip-level spine taps in. ``axi_clk`` must be
``core_clk`` divided by two at the boundary, with its rising edges on every
other rising edge of ``core_clk``. Paths between the two clocks are timed as
single-cycle paths, so you must not declare them asynchronous.

The block is closed with 20 ps of extra setup and hold uncertainty on every
path between the two clocks, in both modes. That is the skew you may leave
between the ``core_clk`` and ``axi_clk`` pins, in either direction and at both
corners, including the divider's own delay. Check it at the top level as the
difference between the two pins' arrivals. The block's timing views do not
show its inner paths between the clocks, so a top-level run with these views
alone passes even where the pin skew is larger. The scan chains also cross
between the clocks, so the same limit holds in shift mode.

The block's own trees are built to an insertion delay of at most 350 ps for
``core_clk`` and 420 ps for ``axi_clk`` at SS, with at most 80 ps of skew, so
that they balance with the neighbouring engines. Balance the top-level spine to
the insertion delays in the Liberty views.

Both resets are active low and synchronous to their own clock. Each must come
from a register of its own clock at the top level. Each is registered once at
the block's pin and also gates its domain's ready and valid outputs through one
AND gate, so that no transfer completes at the first edge that samples it low. Hold ``core_rst_n`` low for at least 8 ``core_clk``
cycles. Either reset can be asserted alone. What each does is given in the
interface document, section Resets.

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers. All
minimum delays are zero. Every port is assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (in, out)
     - Edge
   * - ``s_axis_*``
     - core_clk
     - 375 ps, 375 ps
     - west
   * - ``m_axis_*``
     - core_clk
     - 330 ps, 330 ps
     - east, below the third SRAM stack
   * - ``s_axil_*``
     - axi_clk
     - 830 ps, 830 ps
     - south, middle third
   * - ``core_rst_n``
     - core_clk
     - 150 ps
     - south, beside ``core_clk``
   * - ``axi_rst_n``
     - axi_clk
     - 500 ps
     - south, beside ``axi_clk``
   * - ``scan_in``, ``scan_out``
     - both, shift mode
     - 416 ps, 416 ps
     - south

Power
=====

VDD and VSS are brought to the block as straps on M8 and M9, which are its
supply pins. The block's static IR drop is analysed from point sources on M9
at the bump grid assumed in the specification, section Power grid and IR drop,
with 3.5 mW for each SRAM. The drop of the top-level grid adds to the block's
own, so the 3% limit of each rail must be shared between the levels: keep the
top-level share below 3% minus the block's figure in the README.

Signals use M1 to M7 inside the block. Route nothing of the top level over the
block below M8.

Test
====

The block has eight scan chains of equal length (within one flop), shifted at
200 MHz with ``scan_en`` high. ``scan_en`` also holds every clock gate open,
so tie it low in functional mode. ASAP7 scan flops have only an inverted
output, so every flop inverts the shifted data. A chain shifts a pattern in on
``scan_in[i]`` and out on ``scan_out[i]``.

Host sequencing
===============

Write START with JOIN set for a tile whose input does not wait for the
previous tile's output, so that tiles with equal settings follow each other
without a drain and the engine sustains its throughput. Write START without
JOIN when the next tile's input is computed from the previous tile's output:
the engine then drains the running tile, and its output completes before any
beat of the next tile is needed. With one tile running and one queued, a
further START is answered with SLVERR and sets START_REJECTED, so check the
response before streaming the tile. ``s_axis_tready`` stays low for beats that
no START has announced.

The cascade latency from the first accepted input beat to the first output
beat is 532·ACTIVE_S + 3 core_clk cycles with an empty engine. The host's tile
sequencer can rely on it, and on one output row every 128 cycles while both
streams flow. The per-stage arithmetic takes exactly 11 enabled cycles in every
stage. The latency table for every ``STAGES`` and ACTIVE_S is in the
specification, section Latency and throughput.
