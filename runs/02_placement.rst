==============================
Run 02: placement at 833 ps
==============================

Four placements of the full engine decided the core size and the scan stitch order. All four ran on 8 threads
with the working tree of their time (uncommitted, the last one just before commit 28e0cc8).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - utilisation at floorplan
     - worst setup at SS
   * - 02a
     - first run on the real RTL
     - not recorded
     - -30.8 ps (``scan_out`` chain end), then -9.2 ps (``m_axis_tready`` to the TILES_DONE count)
   * - 02b
     - TILES_DONE registers the pop first
     - 57.05%
     - +64.4 ps
   * - 02c
     - core sized counting every flop at its scan-flop size
     - 54.00%
     - -19.2 ps with the 416 ps scan budget
   * - 02d
     - chains stitched up and down vertical strips
     - 53.90%
     - +26.9 ps, TNS 0

Run 02b missed the 54% target because the core was sized from the netlist before the DFFHQN to SDFH swap, which
adds about three points. The floorplan script now counts every flop at the size of its scan twin.

In run 02c the chains were laid along horizontal bands, so some chain ends sat far from the scan pins on the south
edge. Each chain now runs up one vertical strip and back down, so both of its ends are at the south edge.

Figures of run 02d (slow corner, placement parasitics, ideal clocks, functional SDC):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core, die
     - 236.304 x 147.690 um, 240.624 x 152.010 um
   * - standard cells, flops, clock gates
     - 56,769, 13,587 (all SDFH), 439
   * - setup WNS, TNS
     - +26.9 ps, 0
   * - hold WNS, TNS (before repair)
     - -17.1 ps, -17.5 ns, 1,554 endpoints, all but one at SRAM inputs
   * - SLVT share
     - 5.55%

The five worst setup paths::

   26.9 ps  depth  1  g_stage[2]...u_stage8...bits[9] QN -> scan_out[7]
   32.4 ps  depth 13  g_stage[2]...u_shift_shadow.q[4] -> ...u_stage5...bits[18]
   44.0 ps  depth 14  same start -> bits[15]
   46.6 ps  depth 13  same start -> bits[24]
   51.2 ps  depth 14  same start -> bits[19]

The shift-shadow paths are the fanout of one register bit into 75 shifter inputs. The project's fanout check failed
on the same flops (61 to 76 sinks against 48), and commit b7cbbd3 splits each shift shadow into three copies.

The floorplan check, the CI gate (both modes) and ``signoff run --early`` passed on this database, and both checks
rejected the broken copy made by ``make broken``. Hold is left to the repair after the clock tree. The scan chains
mix core_clk and axi_clk flops and have no lockup latches, which the shift-mode hold repair must cover.

Run 02e: placement of commit 0431ab3
====================================

After the shift shadows were split and the product shifters were given registered selects of both polarities, the
committed RTL was placed again (``make place timing FLOW_VARIANT=shiftfix``, 4 threads). The core is
236.736 x 147.960 um inside a 241.056 x 152.280 um die, at 54.03% and 1.600.

.. list-table::
   :header-rows: 1

   * - item
     - run 02d
     - run 02e
   * - cells after synthesis (SRAMs included)
     - 56,775
     - 56,177
   * - setup WNS, TNS at SS
     - +26.9 ps, 0
     - +48.1 ps, 0
   * - worst shadow or enable-copy fanout
     - 76 (FAIL)
     - 25 (PASS)
   * - SLVT share
     - 5.6%
     - 6.2%

The worst paths are now the chain ends into ``scan_out`` (48.1 and 60.3 ps, one cell deep) and the stage-2 to
stage-3 pre-add of the arithmetic (90.3 ps, 11 cells). The shifter paths left the list.
