=============================================
Run 01: first synthesis and the stage count
=============================================

The engine was synthesised at full size with the flow's settings for 833 ps (LVT first, no adder map, Yosys
without ABC in its own step, flops kept off DFFHQx4) for each allowed value of ``STAGES``. The specification sets
``STAGES`` to the value whose cell count lies nearest 51,000.

.. list-table::
   :header-rows: 1

   * - STAGES
     - cells (SRAMs included)
     - area (um2)
     - distance from 51,000
   * - 2
     - 41,368
     - 12,160
     - 9,632 below
   * - 3
     - 56,775
     - 17,595
     - 5,775 above
   * - 4
     - 77,697
     - 23,602
     - 26,697 above

``STAGES`` stays at 3, with six SRAMs. The STAGES = 3 count comes from the flow's synthesis report
(``synth_stat.txt``, 13,587 DFFHQNx1, 439 ICGx1, 6 fakeram7_64x256); the other two come from
``make synth FLOW_VARIANT=stagesN 'VERILOG_TOP_PARAMS=STAGES N'`` on the same RTL. These counts are from the working
tree just before commit 28e0cc8 and do not include the third shift-shadow copy added in b7cbbd3. The design is
about 11% above the 51,000 estimate at STAGES = 3, and no function was cut or padded to move it.

A stage alone synthesises to about 15,000 cells and 4,128 flops. The arithmetic pipeline is most of it: five
16 x 18 Booth multipliers and one 17 x 20 multiplier per stage.

The first trial synthesis of one stage with the kit's adder map gave near-ripple adders, with the 34-bit product
add at 844 to 970 ps in a zero-wire timing run. The flow therefore leaves ``ADDER_MAP_FILE`` empty, which gave
570 ps for the worst stage path in the same run.
