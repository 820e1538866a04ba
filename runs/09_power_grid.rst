=====================================
Run 09: power grid from the current
=====================================

The power grid of ``wse_engine`` was rebuilt from the current that it has to carry and tried with a static IR
analysis on the placed database of the frozen RTL, on the 1.6:1 outline (die 242.352 x 151.470 um). The derivation
is in the specification, section Power grid and IR drop. Only ``flow/pdn.tcl`` changed in the flow.

Cause
=====

Run 06 dropped 5.31% on VDD and 10.11% on VSS at sign-off against a limit of 3%. Its M8 and M9 straps were 1.6 um
wide at a pitch of 21.6 um, about 7% of each layer for each net, with M7 straps of 0.544 um at the same pitch. The
feed points of the bump grid fell between the M8 crossings, so their current first ran along a single M9 strap.
The new outline makes VSS worse still. The core ends at y = 149.31 um, so the VSS row at y = 150 um falls away and
VSS is fed at 8 points instead of 12. With the old grid on the new placed database, the analysis below reads 7.93%
on VDD and 17.98% on VSS.

Grid
====

At 86.8 mW (TT, run 06) each rail carries 124 mA, and the worst VSS feed point about 21 mA. Nearly all of the drop
lies in the spread from the feed points across M9 and M8, so the grid spends those two layers on it and keeps
the layers below short:

.. list-table::
   :header-rows: 1

   * - layer
     - run 06
     - run 09
   * - M9
     - 1.6 um at 21.6 um
     - 2.0 um at 6.0 um, 1.0 um apart
   * - M8
     - 1.6 um at 21.6 um
     - VSS 2.0 um and VDD 0.45 um at 4.545 um, centred on the bump rows
   * - M7
     - 0.544 um at 21.6 um
     - 0.288 um at 6.0 um, under the M9 straps of the same net
   * - M6
     - 0.288 um at 5.4 um
     - 0.544 um at 5.4 um
   * - M5
     - 0.12 um at 5.4 um
     - 0.12 um at 2.7 um

Every feed point now sits on a crossing of M8 and M9 of its own net. The hand estimate is 1.6% on VSS and 1.3% on
VDD against a budget of 2.3%. Two pdngen traps shaped the M8 straps. Straps of one command must all have the same
width. Between straps of two commands pdngen keeps the sum of both spacing rules (2.0 um for two straps over
1 um wide), and it drops the second command's straps without a warning where that gap is missing. VDD therefore
gets straps under 0.5 um, which need only 1.04 um beside the 2.0 um VSS straps.

The straps take 9.6% of M7 (14% of its tracks), against 5.0% (6.4% of its tracks) in run 06, 20% of M6 (10.7%
before) and 8.9% of M5 (4.4% before). Run 04 used 5.4% of M5 and 6.5% of M6 at global route. The new grid has not
been routed yet.

IR analysis
===========

``3_place.odb`` of ``FLOW_VARIANT=base`` was copied to a scratch folder. In an OpenROAD session
with the TT libraries and ``flow/setrc.tcl``, ``pdngen -ripup`` removed its grid, and ``flow/pdn.tcl`` and
``pdngen`` built the new one. ``check_power_grid`` found both nets connected. pdngen removed 181 M2 to M5 stacks on
the VSS strap at x = 83.502 um, which ends on the halo of the first SRAM stack as in run 06, and 40 M5 to M6 arrays
of the top VDD M6 strap over the SRAMs. ``scripts/power_sources.tcl`` on that database gave the 15 VDD and 8 VSS
feed points now in the ``[power]`` block of ``signoff/wse_engine.toml``.

Instance power came from the TT libraries with an activity of 0.1 on every net and input, the clocks at their own
rate, and was scaled with ``set_pdnsim_inst_power`` to the split of run 06: 45.2 mW in the logic and 6.93 mW in
each SRAM, 86.8 mW in all. ``analyze_power_grid -net VDD`` and ``-net VSS`` were fed through ``-vsrc`` at the feed
points, each a square of 0.5 um on M9::

   Net              : VDD
   Total power      : 8.68e-02 W
   Worstcase IR drop: 1.38e-02 V
   Percentage drop  : 1.97 %
   Net              : VSS
   Total power      : 8.68e-02 W
   Worstcase IR drop: 1.51e-02 V
   Percentage drop  : 2.16 %

The worst pins are SRAM supply pins, on the second stack for VDD and on the third for VSS. With M8 and M9 at
0.01 kOhm per um (0.4 Ohm per square, the value that the sign-off command takes) the drop rises to 2.12% and 2.36%.

.. list-table::
   :header-rows: 1

   * - grid, database, feed points
     - method
     - VDD
     - VSS
   * - run 06, run 06e routed on the old outline, 15 and 12
     - ``signoff run`` (run 06e)
     - 5.31% (37.2 mV)
     - 10.11% (70.8 mV)
   * - run 06, run 09 placed, 15 and 12 (the y = 150 um row on the strap ends at 149.0 um)
     - ``analyze_power_grid`` (run 09)
     - 7.93% (55.5 mV)
     - 14.89% (104.2 mV)
   * - run 06, run 09 placed, 15 and 8
     - ``analyze_power_grid`` (run 09)
     - 7.93% (55.5 mV)
     - 17.98% (125.9 mV)
   * - run 09, run 09 placed, 15 and 8
     - ``analyze_power_grid`` (run 09)
     - 1.97% (13.8 mV)
     - 2.16% (15.1 mV)
   * - run 09, run 09 placed, 15 and 8, M8 and M9 at 0.4 Ohm per square
     - ``analyze_power_grid`` (run 09)
     - 2.12% (14.9 mV)
     - 2.36% (16.5 mV)

On the old grid this analysis reads about 1.5 times the sign-off figure of run 06, although database, placement
and activity differ. It stays within the limit on the new grid either way.

.. figure:: 09_ir_vdd.png

   Drop on VDD with the run 09 grid, from 0 (blue) to 21 mV (red), with the feed points marked. Grey has no
   supply pin.

.. figure:: 09_ir_vss.png

   Drop on VSS, on the same scale.

``scripts/ir_map.py`` generated both pictures from the voltage files of ``analyze_power_grid``::

   scripts/ir_map.py VDD.voltage.csv VDD runs/09_ir_vdd.png --die 242.352 151.470 --sources sources.txt
   scripts/ir_map.py VSS.voltage.csv VSS runs/09_ir_vss.png --die 242.352 151.470 --sources sources.txt

What was not run
================

``signoff run signoff/wse_engine.toml --only power,ir -D variant=ir_trial`` on the placed database with the new
grid cannot judge it, because the power check needs extracted parasitics::

   ERROR power        0 of 1 items passed, 301 s
           error run: extraction found no routed net
   ERROR ir           0 of 1 items passed, 301 s

The sign-off figures, with the workload's own activity, the clock tree and the kit's resistances, therefore wait
for the next full route. The grid was neither routed nor checked against the DRC deck. The M8 and M9 straps keep
the 1.0 um wide-metal spacing and the via cut pitches of run 06, but only the ``drc`` check of that route can
show the deck's view.

M5 back at 5.4 um (run 09b)
===========================

Run 11 routed this grid and stopped in detailed routing with 23,835 violations after the 0th iteration, almost all
on M2 and M3. With M5 at 2.7 um every cell rail gets a V2 to V4 stack every 1.35 um, which crowds the layers where
the pins are reached, so ``flow/pdn.tcl`` puts M5 back at 5.4 um and keeps the rest of the grid. The same analysis
on the same placed database, with the same feed points and power, then gives::

   Net              : VDD
   Worstcase IR drop: 1.73e-02 V
   Percentage drop  : 2.47 %
   Net              : VSS
   Worstcase IR drop: 1.85e-02 V
   Percentage drop  : 2.64 %

The worst VSS cell is at (124.9, 104.2) um (``runs/09b_ir_vss.png``, ``scripts/ir_map.py``). That leaves 0.36% of
the limit on VSS. This grid has not been routed yet, and sign-off has not judged it.
