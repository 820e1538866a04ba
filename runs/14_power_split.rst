==============================================
Run 14: power split on the bench workload, TT
==============================================

The sign-off command's power of release 1.0 (run 14, its ``power`` group) is one figure, 99.9 mW on the bench workload
at TT, 41.6 mW of it in the SRAMs. These figures split it into groups, as the "before" of a clock-tree power rework.
They come from the sign-off's per-instance table ``power/instances.tsv`` (TT Liberty, the bench workload's activity on
every pin, the extracted TT parasitics; 163,605 instances, 78.882 mW) and the database it judged, ``layout/final.odb``
(the same as ``base_eco_eco/6_final.odb``), both under ``/var/cache/wse_engine/release14_build/signoff/wse_engine``.
The total is the table's sum plus 3.5 mW for each of the six SRAMs, 99.882 mW, as in the sign-off's ``report.json``.

``make power-split`` was run on 2 threads, from a checkout with the generator that this record comes with
(``scripts/power_split.tcl`` and ``scripts/power_split.py``), into a scratch folder; it took 1.5 minutes::

   make power-split POWER_ODB=/var/cache/wse_engine/release14_build/signoff/wse_engine/layout/final.odb \
     POWER_TABLE=/var/cache/wse_engine/release14_build/signoff/wse_engine/power/instances.tsv \
     POWER_OUT=/var/cache/wse_engine/power_split/make14

which runs::

   POWER_ODB=... POWER_TABLE=... POWER_OUT=... openroad -no_init -no_splash -exit -threads 2 scripts/power_split.tcl
   python3 scripts/power_split.py --sram-mw 3.5 $(POWER_TABLE) $(POWER_OUT)

For a later build the defaults take ``build/signoff/wse_engine/layout/final.odb`` and
``build/signoff/wse_engine/power/instances.tsv``, and the output goes to ``build/power_split`` (``split.rst`` with the
tables below, ``split.tsv`` with one line per figure).

How the split is made
=====================

The OpenROAD part reads the Liberty files, the SPEF and the activity file that ``power.tcl`` beside the table names,
the same way, and walks core_clk and axi_clk from their ports through buffers, inverters and the clock inputs of the
gates. Each cell is one level, so level 1 is the first cell below the port, and a gate takes a level like a buffer. A
buffer reached through a gate belongs to that gate's subtree ("below the gates"), and the others to the tree above the
gates. A tree inverter or buffer whose output drives nothing is a balancing load; all 1,093 of them are the tree
builder's ``clkload*`` cells. The Python part adds up the table's rows in these groups, each instance in one: tree
cells, gates (``ICG*``), registers (cells with a clock pin: 13,924 scan flops and the 2 lockup latches), SRAMs, delay
cells and hold buffers (``HB*`` cells and cells named ``hold*``, the only names the repair gave them), tie, tap,
filler and decap cells, and the rest as combinational cells. The flow's own clock cells (``clock_leaf_*``,
``clock_delay_*``, ``sram_clock_*``, ``axi_clk_delay_*``, ``eco_clock_clone_*``) sit in the trees and are counted
there, by where they sit.

The register clock pins are attributed in two parts. The pin load is, for each of the 13,926 register clock pins,
``0.5·C_pin·VDD²·d``: C_pin the pin's Liberty capacitance (the larger of rise and fall, as the timer takes it), VDD
0.7 V (``voltage_map`` of the Liberty files) and d the toggle rate of the clock net's driver pin in transitions per
second, which is how OpenSTA charges a net's switching power to its driver. The generator checks that formula against
the timer's switching power on the 2,797 clock nets that cells drive (within 1e-4). This part is held in the table in
the rows of the clock drivers, not of the registers. The internal part is the registers' internal power computed by
OpenSTA with only the clock toggling: every other pin of each register (D, SI, SE, QN) keeps its duty from the
activity file with no transitions. That is the clock pin's own internal power, weighted by the Liberty states at the
workload's duties. The same computation with the full activity gives the table's register power again (21.3015 mW,
worst register 5e-13 W off). The rest of the registers' internal power comes with output and data transitions.

The generator fails on a missing input, a line of the table it cannot read, an instance of the table that the database
does not hold (or the reverse, or another cell), and on any total that does not add up to the table's sum, or to
``report.json`` beside it, within 0.01 mW. On a copy of the table cut off at 6,000,000 bytes, in the middle of a line,
it stopped with exit status 2 from make::

   power_split: .../bad/power/instances.tsv line 49988 not parsed:
     'g_stage[1].u_stage.u_window.g_delay[0].u_stage.g_slice[1].bits[31]$_DFF_P_\tSDFHx1_ASAP7_75t_L\t1.972907739400398e-6\t1.650'
   power_split: FAIL
   make: *** [scripts/checks.mk:48: power-split] Error 1

Groups
======

.. table:: Power on the bench workload at TT by group, mW

   ==================================================  =======  ========  =========  =======  ======  ==========
   group                                               cells    internal  switching  leakage  total   % of total
   ==================================================  =======  ========  =========  =======  ======  ==========
   clock tree buffers above the gates                  249      2.001     1.962      0.007    3.970   4.0
   clock tree buffers in the subtrees below the gates  2,094    11.735    6.019      0.083    17.837  17.9
   clock tree balancing loads (clkload)                1,093    0.421     0.000      0.005    0.426   0.4
   clock gates (ICG)                                   454      1.478     0.268      0.023    1.769   1.8
   registers (flops and latches)                       13,926   18.700    2.564      0.038    21.301  21.3
      of which drawn through the register clock pins            13.414    2.764               16.179  16.2
   SRAMs, Liberty power                                6        19.467    0.399      0.773    20.639  20.7
   SRAMs, specification adder (3.5 mW each)            6                                      21.000  21.0
   delay cells and hold buffers                        5,298    0.346     0.325      0.000    0.672   0.7
   combinational cells                                 41,191   6.139     6.084      0.046    12.269  12.3
   tie, tap, filler and decap cells                    99,294   0.000     0.000      0.000    0.000   0.0
   total (table sum plus the SRAM adder)               163,605  60.287    17.620     0.974    99.882  100.0
   ==================================================  =======  ========  =========  =======  ======  ==========

The line "of which drawn through the register clock pins" is not added to the total: its internal part is the
registers' internal power with only the clock toggling (in the register row), its switching part the register clock
pin capacitance at the clock nets' toggle rate, which the table holds in the rows of the clock drivers above.

.. table:: Power drawn through the register clock pins, mW

   ====================================================  ======  ======  =========================
   part                                                  pins    mW      held in the table by
   ====================================================  ======  ======  =========================
   clock pin load, 0.5·C·VDD²·d                          13,926  2.764   clock drivers (switching)
   register internal power with only the clock toggling  13,926  13.414  registers
   drawn through the register clock pins                         16.179
   register internal power from data transitions (rest)          5.286   registers
   register switching (their output nets)                        2.564   registers
   register leakage                                              0.038   registers
   ====================================================  ======  ======  =========================

Clock pin capacitance 6.845 pF over 13,926 pins, VDD 0.7 V.

.. table:: Registers by clock and gating, mW

   ===================  ======  =============  ========  ====================  ==================  =============
   registers            count   clock rate, %  pin load  internal, clock only  through clock pins  register rows
   ===================  ======  =============  ========  ====================  ==================  =============
   axi_clk, gated       171     1.7            0.000     0.002                 0.003               0.003
   axi_clk, not gated   41      100.0          0.006     0.031                 0.037               0.031
   core_clk, gated      13,238  68.4           2.620     12.685                15.305              20.444
   core_clk, not gated  476     100.0          0.138     0.696                 0.834               0.823
   ===================  ======  =============  ========  ====================  ==================  =============

Gated registers are those below a clock gate. The clock rate is the mean toggle rate of the registers' clock nets, in
% of the clock port's.

.. table:: Register clock pin load by the group of the driving cell

   ==================================================  ======  =====
   driver                                              pins    mW
   ==================================================  ======  =====
   clock gates (ICG)                                   2       0.001
   clock tree buffers above the gates                  517     0.144
   clock tree buffers in the subtrees below the gates  13,407  2.620
   ==================================================  ======  =====

Clock trees
===========

.. table:: core_clk tree by level (level 1 is the first cell below the port), cells / mW

   =====  =======================  ===========  =======================  ===============  =======================
   level  buffers above the gates  gates        buffers below the gates  balancing loads  register and SRAM sinks
   =====  =======================  ===========  =======================  ===============  =======================
   1      1 / 0.019
   2      2 / 0.033
   3      5 / 0.074
   4      9 / 0.276
   5      117 / 2.484                                                    4 / 0.022
   6      52 / 0.192               401 / 1.638                           1 / 0.001
   7      7 / 0.159                44 / 0.124   401 / 3.658                               2
   8      18 / 0.252               1 / 0.003    1,493 / 12.740           1 / 0.002        5
   9      20 / 0.397                            174 / 1.434              982 / 0.363      11,863
   10                                                                    94 / 0.037       1,850
   all    231 / 3.886              446 / 1.765  2,068 / 17.832           1,082 / 0.425    13,720
   =====  =======================  ===========  =======================  ===============  =======================

.. table:: axi_clk tree by level (level 1 is the first cell below the port), cells / mW

   =====  =======================  =========  =======================  ===============  =======================
   level  buffers above the gates  gates      buffers below the gates  balancing loads  register and SRAM sinks
   =====  =======================  =========  =======================  ===============  =======================
   1      1 / 0.001
   2      1 / 0.001
   3      1 / 0.001
   4      1 / 0.001
   5      1 / 0.001
   6      1 / 0.001
   7      1 / 0.002
   8      2 / 0.013
   9      3 / 0.022
   10     1 / 0.006                8 / 0.003
   11     1 / 0.007                           8 / 0.001
   12     4 / 0.029                           18 / 0.004
   13                                                                  11 / 0.001       212
   all    18 / 0.084               8 / 0.003  26 / 0.005               11 / 0.001       212
   =====  =======================  =========  =======================  ===============  =======================

.. table:: Clock tree buffers and inverters by cell, cells / mW

   ========================  ===============  ===============  ===============
   cell                      above the gates  below the gates  balancing loads
   ========================  ===============  ===============  ===============
   BUFx2_ASAP7_75t_R         60 / 0.149       26 / 0.048
   BUFx4_ASAP7_75t_SL        2 / 0.013        240 / 1.311
   BUFx6f_ASAP7_75t_SL                        30 / 0.237
   BUFx8_ASAP7_75t_SL        4 / 0.074        56 / 0.305
   BUFx10_ASAP7_75t_SL       1 / 0.019        14 / 0.098
   BUFx12_ASAP7_75t_SL       168 / 3.406      1,560 / 14.469   1 / 0.000
   BUFx12f_ASAP7_75t_SL      8 / 0.166        166 / 1.360
   BUFx16f_ASAP7_75t_SL      6 / 0.143        2 / 0.007
   CKINVDCx6p67_ASAP7_75t_L                                    1 / 0.001
   CKINVDCx6p67_ASAP7_75t_R                                    1 / 0.001
   CKINVDCx8_ASAP7_75t_SL                                      2 / 0.009
   CKINVDCx10_ASAP7_75t_SL                                     1 / 0.005
   CKINVDCx14_ASAP7_75t_SL                                     1 / 0.007
   CKINVDCx20_ASAP7_75t_L                                      1 / 0.004
   CKINVDCx20_ASAP7_75t_R                                      2 / 0.006
   INVx1_ASAP7_75t_R                                           173 / 0.025
   INVx1_ASAP7_75t_SL                                          254 / 0.052
   INVx2_ASAP7_75t_L                                           247 / 0.055
   INVx2_ASAP7_75t_SL                                          2 / 0.001
   INVx3_ASAP7_75t_R                                           1 / 0.000
   INVx3_ASAP7_75t_SL                                          194 / 0.106
   INVx4_ASAP7_75t_R                                           1 / 0.001
   INVx4_ASAP7_75t_SL                                          158 / 0.117
   INVx5_ASAP7_75t_L                                           42 / 0.026
   INVx6_ASAP7_75t_R                                           11 / 0.010
   ========================  ===============  ===============  ===============

.. table:: Clock tree buffers and inverters by origin (name prefix), cells / mW

   =================  ===============  ===============  ===============
   origin             above the gates  below the gates  balancing loads
   =================  ===============  ===============  ===============
   axi_clk_delay      7 / 0.007
   clkbuf             24 / 0.485       2,066 / 17.759
   clkbuf_leaf        130 / 2.695
   clkbuf_regs        2 / 0.018
   clkload                                              1,093 / 0.426
   clock_delay        49 / 0.134       26 / 0.048
   clock_leaf         15 / 0.281
   delaybuf           5 / 0.050
   eco_clock_clone    6 / 0.133        2 / 0.030
   sram_clock_buffer  6 / 0.140
   sram_clock_delay   4 / 0.008
   wire               1 / 0.019
   =================  ===============  ===============  ===============

.. table:: Clock gates by cell, cells / mW

   =======================  ===========
   cell                     gates
   =======================  ===========
   ICGx1_ASAP7_75t_SL       31 / 0.072
   ICGx2_ASAP7_75t_SL       46 / 0.122
   ICGx3_ASAP7_75t_SL       1 / 0.003
   ICGx4_ASAP7_75t_SL       11 / 0.015
   ICGx5_ASAP7_75t_SL       235 / 0.800
   ICGx6p67DC_ASAP7_75t_SL  127 / 0.734
   ICGx8DC_ASAP7_75t_SL     3 / 0.022
   =======================  ===========

.. table:: Clock gates by the number of subtree buffers below them

   ===============  =====  ==================  ==============  ===========  ======
   subtree buffers  gates  registers per gate  loads per gate  mW per gate  mW
   ===============  =====  ==================  ==============  ===========  ======
   0                2      1.0                 0.0             0.0061       0.012
   3                97     21.4                0.9             0.0230       2.234
   5                333    31.9                2.8             0.0490       16.305
   6                16     32.0                2.9             0.0645       1.032
   7                6      32.0                2.2             0.0682       0.409
   ===============  =====  ==================  ==============  ===========  ======

The power is that of the gate, its subtree buffers and its balancing loads.

.. table:: Switching power of the clock nets by kind of load, 0.5·C·VDD²·d, mW

   ========================  =====  =====  =============  =====  =============  ===========  =========  =====
   clock nets                count  wire   register pins  loads  buffer inputs  gate inputs  SRAM pins  all
   ========================  =====  =====  =============  =====  =============  ===========  =========  =====
   above the gates           249    0.584  0.144          0.050  0.165          0.931        0.088      1.962
   driven by the gates       454    0.037  0.001          0.000  0.231          0.000        0.000      0.268
   below the gates           2,094  1.942  2.620          0.614  0.843          0.000        0.000      6.019
   ports (not in the table)  2      0.006  0.000          0.000  0.002          0.000        0.000      0.007
   ========================  =====  =====  =============  =====  =============  ===========  =========  =====

Loads are the balancing loads, buffer inputs those of the tree's buffers and inverters, gate inputs the gates' clock
pins.

Other cells
===========

.. table:: Delay cells and hold buffers by cell (name prefix), cells / mW

   ==========================  =============
   cell                        cells
   ==========================  =============
   BUFx2_ASAP7_75t_R (hold)    655 / 0.113
   BUFx4_ASAP7_75t_SL (hold)   1 / 0.000
   HB4xp67_ASAP7_75t_R (hold)  4,642 / 0.559
   ==========================  =============

.. table:: Combinational cells, mW

   =========================  ======  ========  =========  =======  =====
   cells                      count   internal  switching  leakage  total
   =========================  ======  ========  =========  =======  =====
   logic cells                29,314  5.717     3.959      0.042    9.718
   inverters                  9,944   0.215     1.169      0.001    1.385
   buffers (eco_port_buffer)  84      0.009     0.011      0.000    0.020
   buffers (input)            93      0.009     0.024      0.000    0.033
   buffers (load_slew)        2       0.000     0.000      0.000    0.000
   buffers (output)           71      0.006     0.029      0.000    0.035
   buffers (place)            1,656   0.180     0.881      0.003    1.063
   buffers (scan_in_buffer)   8       0.000     0.000      0.000    0.000
   buffers (scan_out_buffer)  8       0.001     0.008      0.000    0.009
   buffers (wire)             11      0.002     0.004      0.000    0.006
   =========================  ======  ========  =========  =======  =====

.. table:: Leakage by threshold voltage, mW

   ==========================  =======  =======
   class                       cells    leakage
   ==========================  =======  =======
   SLVT                        6,882    0.157
   LVT                         16,384   0.041
   RVT                         41,039   0.003
   SRAM                        6        0.773
   tie, tap, filler and decap  99,294   0.000
   all                         163,605  0.974
   ==========================  =======  =======

Observations
============

The clock trees and the gates draw 24.0 mW, a quarter of the block and 41% of the 58.2 mW outside the SRAMs; the
sign-off's own clock group reads the same 24.001 mW, its sequential group the registers' 21.301 mW and its
combinational group 12.940 mW, the combinational cells with the delay cells and hold buffers.

Three quarters of the clock power, 17.8 mW, is in the 2,094 buffers of the subtrees below the gates, and 14.5 mW of
that in 1,560 BUFx12 cells (SLVT). Two thirds of the subtree power is the buffers' internal power (11.7 mW). Their
switching, 6.0 mW, goes 2.6 mW into register clock pins, 1.9 mW into wire, 0.8 mW into the inputs of the next buffers
and 0.6 mW into balancing loads. Most gates drive a root buffer and four leaf buffers of about eight registers each:
333 of the 454 gates have five subtree buffers, 97 have three (21 registers on average), 22 have six or seven, and two
drive a single register with no buffer. A gate with five buffers draws 49 µW with its subtree and loads, while the
gates themselves average 3.9 µW (1.8 mW for 454). Per gated core_clk register the subtree costs 1.35 µW, against 0.96
µW of the register's own internal power with only the clock toggling and 0.20 µW of its clock pin load.

The tree above the gates, 249 buffers, draws 4.0 mW, 2.7 mW of it in the 130 ``clkbuf_leaf`` buffers. The 112 at
core_clk level 5 and four ECO clones beside them drive the gates, the flow's delay buffers and the SRAM clock buffers;
the gates' clock inputs take 0.9 mW of the tree's switching. The flow's own clock cells draw little: the 75
``clock_delay`` buffers 0.18 mW, the ten SRAM clock cells 0.15 mW, the eight ECO clones 0.16 mW and the seven
``axi_clk_delay`` buffers in series at axi_clk levels 1 to 7 0.007 mW. Level 1 of core_clk is a ``wire3771`` buffer
(BUFx12f) that the repair put at the port.

The balancing loads cost 0.43 mW of their own and 0.66 mW of pin load in the switching of their drivers, 1.1 mW in all
(4.5% of the clock power), with the wire to them not separated. 982 of the 1,093 sit at core_clk level 9, 967 of them
on the leaf nets of the subtrees.

On the bench workload the clock of the gated core_clk registers toggles at 68.4% of the port's rate on average, so the
subtrees and these registers' clock pins draw about two thirds of what they would at the full rate. The registers draw
16.2 mW through their clock pins: 13.4 mW of internal power with only the clock toggling and 2.8 mW of pin load. Their
internal power from data and output transitions is 5.3 mW, and their output nets 2.6 mW.

The 5,298 delay cells and hold buffers draw 0.67 mW, 0.56 mW of it in 4,642 HB4xp67 cells. 4,533 HB4xp67 cells are in
the tree step's ``4_1_cts.odb`` (4,532 of them remain), none in ``3_place.odb``, while ``4_1_cts.log`` reports
``Inserted 1665 hold buffers``: the buffer count in the repair's progress table falls back to 6 after 2,865 and then
climbs to the final 1,665, so the tree step inserted 4,533 delay cells (2,868 and 1,665), not the 1,665 that the
README and ``runs/14_release.rst`` give. The 106 and 5 of the two ECO passes are 105 HB4xp67 and one BUFx4, and 5
HB4xp67.

Leakage is 0.97 mW, 0.77 mW of it in the SRAMs. Of the logic's 0.20 mW, the 6,882 SLVT cells leak 0.157 mW, the 16,384
LVT cells 0.041 mW and the 41,039 RVT cells 0.003 mW.

Not measured, and estimates
===========================

The SRAMs' 41.6 mW is an estimate twice over: 20.6 mW from the typical-only Liberty model and 21.0 mW from the
specification's 3.5 mW for each SRAM. Every figure holds for the bench workload's activity only, at TT only; no other
corner or workload was computed. The clock-only internal power of the registers rests on the Liberty states of the
clock pin's internal power and on OpenSTA's way of weighting them; the output's internal power that the clock edge
triggers when the data changes counts as data. The wire that reaches the balancing loads is not separated from the
rest of the clock wire. The switching of the two port nets (0.007 mW, driven from outside the block) is not in the
table and not in the total. The activity comes from the sign-off's cycle-based simulation of the bench, so glitches
are not in it, and the table has no temperature or IR-drop effect. The split was made from the release build's files;
no ``make signoff`` or ``signoff run`` was run for it.
