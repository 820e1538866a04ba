=========================
Run 04: routing to GDS
=========================

The clock-tree database of run 03 was routed with the clock nets held to M5 and M6 (``flow/fastroute.tcl`` as the
global-route hook). The netlist is the one synthesised before the product-shifter change, so the route stages were
started with the flow's ``do-`` targets, which do not rebuild earlier stages from the newer RTL.

Global route
============

Pin access took 593 s for 79,000 instances, and global routing 136 s. The clock nets crowded M5 and M6 beside the
SRAM pin channels in the early iterations (``congestion-10.rpt``)::

   net:clknet_0_g_stage\[1\].u_stage.u_rowbuf.u_write_word.g_slice\[6\].gated_clk ...
   comment: capacity:19 usage:202 overflow:183

The extra iterations cleared it, and the final report has no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              805875         43447            5.39%             0 /  0 /  0
   M6              603087         39344            6.52%             0 /  0 /  0
   Total          4431546        690976           15.59%             0 /  0 /  0

With global-route parasitics, 26 setup endpoints failed, all at clock-gate SE pins fed by ``scan_en`` (worst
-45.2 ps). Eleven resizes cleared them. Hold repair then added 792 buffers for 770 endpoints. Antenna repair found
nothing, since the kit has no antenna rules.

.. list-table::
   :header-rows: 1

   * - item
     - after CTS (run 03)
     - after global route and repair
   * - setup WNS at SS, TNS
     - +2.5 ps, 0
     - +0.45 ps, 0
   * - hold violations (margin 10 ps)
     - none
     - none
   * - overflow
     - not routed
     - 0
   * - instances
     - 78,201
     - 78,995
   * - standard-cell area, utilisation
     - 11,326 um2, 58.6% with the SRAMs
     - 11,384 um2, 58.7% with the SRAMs

Detailed route
==============

Detailed routing started on the global-route database at 02:44 with 8 threads. It spent about 10 minutes on pin
access again, and the first pass was 60% done after 26 minutes (8,808 violations open, 21 GB)::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 60% with 8808 violations.
       elapsed time = 00:26:05, memory = 21099.40 (MB).

The run was stopped during this first pass, at about 75% with the same 8,808 violations open, so no routed
database, DRC count, extracted timing or GDS was produced. The fill, the final report (``flow/final_corners.tcl``
reads the SPEF for each corner), the GDS, the routed picture and ``make views`` were queued behind it and did not
run. The next route starts from synthesis, because the committed RTL (0431ab3) is newer than this netlist.

Not checked
===========

No figure of this run has been read with extracted parasitics, and neither ``signoff run`` nor the project's checks
other than the clock check have been run on it. The clock limits are missed as described in run 03.
