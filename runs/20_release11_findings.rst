=================================================
Release 1.1 database: hold cells and clock skews
=================================================

Three findings on release 1.1 were traced on its database without changing anything in the flow. The database is
``base_eco/6_final.odb`` with its extracted SPEF, rebuilt from 764a50b's sources as the start of release 1.2's ECO
(run 20). Its ECO log and its clock figures equal run 19's: ``make clocks`` gives core_clk 321.1 / 63.0 ps, axi_clk
342.3 / 49.2 ps and a crossing skew of 65.3 ps at SS.

Hold cells by class
===================

``openroad -no_init -no_splash -exit -threads 2 eco/review/hold_classes_report.tcl`` counts every delay cell
(``HB*``) and every cell named ``hold<N>`` by the endpoint of the worst hold path through it at FF, and tells the
insertion step from the earlier databases that hold the name. It fails on a missing database or an unknown corner,
which was seen once each.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Tree step
     - Global route
     - ECO
   * - SRAM address
     - 24
     - 24
     - 0
     - 0
   * - SRAM write data
     - 2,559
     - 2,544
     - 12
     - 3
   * - SRAM write and chip enable
     - 6
     - 4
     - 1
     - 1
   * - flop D, stage datapath
     - 2,238
     - 1,303
     - 777
     - 158
   * - flop D, control and FIFOs
     - 31
     - 30
     - 0
     - 1
   * - scan input
     - 745
     - 620
     - 102
     - 23
   * - core_clk to axi_clk
     - 1
     - 0
     - 0
     - 1
   * - axi_clk to core_clk
     - 175
     - 175
     - 0
     - 0
   * - input ports
     - 87
     - 83
     - 0
     - 4
   * - all
     - 5,866
     - 4,783
     - 892
     - 191

The ECO inserted 191 hold cells, not the 141 that its log's last line and the earlier run records give: its
``Inserted 141 hold buffers`` counts only the last pass of the repair, and the legalisation that follows moves 194
cells, which are the 191 hold cells and the three clock gates of the V1-corner moves. The total is therefore 5,866,
not 5,816. 4,973 of the cells are ``HB4xp67`` (RVT) and 893 are buffers (892 from global route, where the delay cells
are barred, and one from the ECO). At SS the classes come out within 33 cells of these. The specification (section
Size) now gives the derivation from these classes in place of two cells on each SRAM input.

Crossing and axi_clk skew
=========================

``eco/review/clock_skew_trace.tcl`` loads the database as ``scripts/check_clocks.tcl`` does (SS only, extracted SPEF)
and prints the worst crossing pairs with their clock paths and the axi_clk sinks by group.

.. list-table::
   :header-rows: 1

   * - axi_clk sinks
     - Count
     - Arrival at SS
   * - ungated flops on the tree builder's register subtree
     - 41
     - 293.1 to 296.7 ps
   * - flops behind ``u_height_gate``, ``u_w_gate`` and ``u_r_gate``, driven directly
     - 71
     - 304.2 to 320.0 ps
   * - flops behind the five ``g_coef`` gates and their 14 leaf buffers
     - 100
     - 333.2 to 342.3 ps

The axi_clk skew of 49.2 ps comes from the eight clock gates of ``u_regs``. The tree builder stops at them and
balances their clock pins with the 41 ungated flops, and ``flow/cts_balance.tcl`` skips every driver of ``u_regs`` and
of axi_clk. The gates therefore keep the ``ICGx4`` SLVT that ``flow/cts_pre.tcl`` gives them, the 14 ``BUFx4`` leaf
buffers of the ``g_coef`` groups are never sized, and no delay is put ahead of the ungated flops, so the directly
driven groups arrive 10 to 25 ps and the ``g_coef`` groups 40 to 49 ps after the ungated flops. In release 1.0 the tree
builder made and balanced the gated subtrees itself, which gave 6.8 ps.

The crossing skew of 65.3 ps follows from that spread. The crossing pairs span about 67 ps, 49 ps of it on the
axi_clk side, and ``flow/cts_post.tcl`` centres the span with eight ``BUFx2`` (RVT) at the axi_clk root on placement
parasitics, which gave -33 to +41 ps. After extraction the wire-dominated core_clk tree arrives about 40 ps earlier
than estimated, while the axi_clk path, dominated by that chain of cells, moves only 8 to 15 ps, so the span shifts by
about +27 ps and the worst pair equals almost all of it:

.. list-table::
   :header-rows: 1

   * - axi − core
     - core_clk sink, arrival
     - axi_clk sink, arrival
   * - +65.3 ps
     - ``u_tile.g_settings[3].running_bits[22]``, 276.6 ps
     - ``u_regs.g_coef[3].bits[17]``, 341.9 ps
   * - +64.6 ps
     - ``u_tile.g_settings[3].running_bits[17]``, 276.5 ps
     - ``u_regs.g_coef[2].bits[16]``, 341.1 ps
   * - −1.9 ps
     - ``u_tile.g_settings[0].running_bits[17]``, 295.5 ps
     - ``u_regs.active_s[1]``, 293.6 ps

The worst pairs are transfers from ``u_regs.g_coef`` into ``u_tile.g_settings``, where the capture clock is early, so
the skew costs setup margin on a path of 833 ps and no hold. Both figures stay within their limit of 80 ps. Release 1.2
keeps release 1.1's tree, so neither is changed; the fix, if one is wanted, is to let the balancing step size the
``u_regs`` gates and leaves and to centre the axi_clk root chain on extracted rather than placement parasitics.

Not checked: the TT corner, release 1.0's database (its figures come from the run records only), and whether fewer
hold cells on the SRAM inputs would do.
