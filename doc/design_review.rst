=============
Design review
=============

Before design work, the implementation plan was checked with nothing but the
requirements and the plan itself. Concrete cases were worked through it, and
each finding below is a fault that one of these cases showed. Every finding
has been fixed in the plan, and the specification states the result. DR-18 to
DR-23 come from a second reading of the plan, after the first design was built.

The last column gives the state of the covering test or run in this
repository. ``+test=NAME`` names a test of the top-level testbench (one bench
run may chain several tests with ``+``), and ``signoff run`` names the check of
the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 22 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With the write word filled one column at a time, word 0 is written at
       column 3 holding columns 2 and 1, so every even column reads wrong rows
       from the second row on.
     - serious
     - A 256-bit staging register holds the even column, both halves load the
       write word at the end of the odd column, and word c is written at
       column 2c+3.
     - ``tests/stage``, ``+test=golden``, ``+test=workload``
     - passes (``tests/stage`` and both bench runs)
   * - DR-2
     - A model of the SRAM copied from the kit's other fakeram models ORs each
       write into the old word and corrupts every rewritten row.
     - serious
     - The project's model overwrites, returns the old word during a write and
       drives unknown data after a cycle without an access.
     - ``tests/sram_model`` (which must fail on an OR model), every bench run
     - passes, and an OR model fails both ``tests/sram_model`` and the bench
       (sign-off fault ``sram_or_write``)
   * - DR-3
     - With the enable two cycles behind the FIFO count and an input threshold
       of 3, a gap in ``s_axis_tvalid`` before the last two points of a tile
       leaves the count at 2 for good, so the tile never ends and BUSY stays
       set.
     - serious
     - The stall root counts the points it has granted but the FIFO has not
       yet popped, so the FIFO can empty exactly.
     - ``+test=stalls`` (gaps before the last one, two and three points)
     - passes
   * - DR-4
     - With settings sampled when a command starts, a COEF write during the
       last row of tile A gives the queued tile B new coefficients without a
       drain, and the last rows of A are computed with the set of B.
     - serious
     - START captures the settings into the command, the stage shadows load
       from the command, and tiles follow without a gap only when their
       captured settings are equal.
     - ``+test=reg_writes``
     - passes
   * - DR-5
     - A core reset during an output stall, or in a stage switched off by
       ACTIVE_S, never clocks the control flops behind closed clock gates, so
       schedules, positions and valid bits stay stale or unknown.
     - serious
     - Only reset-less datapath flops sit behind the gates. Control state runs
       on the free-running clock with a D-side enable.
     - ``+test=core_reset``, ``scripts/xprop``
     - passes on the RTL
   * - DR-6
     - An AXI reset during tile A returns the register file to its defaults,
       and the queued tile B then runs with the default height and
       coefficients.
     - serious
     - Commands carry their captured settings, so an AXI reset leaves the held
       commands unchanged.
     - ``+test=axi_reset``
     - passes
   * - DR-7
     - A START pulse that spans the end of a core reset is flagged as dropped
       on the AXI side and still queued by the core, so the host retries and
       one tile gets two commands.
     - serious
     - The AXI side alone decides, from a registered copy of the core's
       out-of-reset state, and answers SLVERR when it refuses. The core takes
       only a pulse that begins after its reset has ended.
     - ``+test=start_reset``
     - passes
   * - DR-8
     - With 80 ps of skew counted over every sink and the SRAM clock pins
       50 ps early, about 30 ps remain for some 400 gated branches, and at FF
       the offset shrinks to about 29 ps while the SRAM hold stays 50 ps.
     - serious
     - The SRAM clock is at most 20 ps early, skew is still counted over every
       sink, and about two hold buffers sit on each SRAM input beside the
       write windows.
     - ``scripts/check_clocks``, ``signoff run`` timing (FF hold at the SRAM
       pins)
     - closed in run 14 (routed frozen RTL). The SRAM clocks land from
       18.6 ps ahead to 4.7 ps behind their stage's registers at the tree
       step, and at sign-off FF hold is met at every SRAM pin with the
       core_clk skew at 69.6 ps at SS (``scripts/check_clocks``).
   * - DR-9
     - The SRAM is 975 M4 pitches tall, so with an MX and an R0 SRAM abutted
       or 2 µm apart, all 521 signal pins of one of them lie half a pitch off
       the tracks.
     - serious
     - The two origins differ by 0.024 µm plus whole pitches, which gives a
       gap of 2.040 µm.
     - ``scripts/check_floorplan``, global route without pin-access errors
     - ``scripts/check_floorplan`` passes (run 02e), and global route
       completed without overflow (run 04a)
   * - DR-10
     - Measured from the first to the last output beat, an 8-row tile scores
       2.496 point updates per cycle and hides a 20-cycle bubble.
     - minor
     - The figure counts the beats of rows r0 to r1−1 over the cycles between
       the first beats of rows r0 and r1.
     - ``+test=workload``, ``+test=bubble``
     - passes (2.4375, and 2.4364 with the bubble)
   * - DR-11
     - The latency was counted from input point (0, 0), which never reaches
       the output, and included an input FIFO term that was not a constant.
     - minor
     - The latency runs from the first accepted beat to the first output beat
       with an empty input FIFO, and P is given as a number.
     - ``+test=active_s``, ``tests/model``
     - passes (535, 1067 and 1599 cycles)
   * - DR-12
     - With the follow decision taken when a tile starts, the START of the
       tile after a one-row tile can only be written once that row has begun,
       so one-row tiles always drain.
     - minor
     - The decision is made when the last input point of the tile is taken.
     - ``+test=heights`` (back-to-back tiles of 1 and 2 rows)
     - passes
   * - DR-13
     - At H = 65535 the mask test row + d > H−1 reaches 65538, which wraps in
       16 bits and unmasks taps below the tile.
     - minor
     - Row positions are signed and 18 bits wide.
     - ``tests/model``, ``tests/stage`` (one full tile of 65535 rows)
     - passes
   * - DR-14
     - The output FIFO storage has no reset, so ``m_axis_tlast`` reads unknown
       from the empty head after reset.
     - minor
     - ``m_axis_tlast`` is qualified with ``m_axis_tvalid``.
     - ``scripts/xprop``
     - passes on the RTL and on the synthesised netlist
   * - DR-15
     - Yosys merges registers with equal inputs, which leaves one enable flop
       on about 400 gates, and the scan stitch adds SI to the same net.
     - minor
     - Keep attributes on the copies and shadows, and at most 46 functional
       sinks per copy.
     - ``scripts/check_fanout`` on the scan-inserted and final netlists, SI
       counted
     - passes on the routed run 06 (25 sinks at most, SI counted)
   * - DR-16
     - A small axi_clk tree near 100 ps against core_clk near 300 ps at the
       crossing registers needs about 115 ps of hold padding at FF on 120 to
       320 endpoints.
     - minor
     - The latency of axi_clk at the crossing registers is balanced to that of
       core_clk.
     - ``scripts/check_clocks`` (skew between the clocks), ``signoff run``
       timing (FF hold)
     - crossing skew 68.2 ps on the routed run 06 (extracted, SS), within 80 ps
   * - DR-17
     - Feeding each rail over whole M9 pins leaves out the drop along M9 from
       the bumps, 1.3 to 2.7% of the supply.
     - minor
     - Point sources on M9 at the bump grid stated in the specification,
       section Power grid and IR drop.
     - ``signoff run`` ir
     - closed in run 14: sign-off reads 1.47% on VDD and 1.84% on VSS
       with the grid derived in run 09 (M5 at 5.4 um, run 09b), against
       5.31% and 10.11% in run 06.
   * - DR-18
     - A queued tile with equal settings joins the running one without a
       drain, so when its input is computed from the running tile's output
       the last 12 rows of that output stay in the pipeline and neither side
       can move.
     - serious
     - START carries JOIN. Only a queued command started with JOIN follows
       without a drain, and every other one waits for the drain.
     - ``+test=join``
     - passes on 47ff172 (the design before it stalled at row 0 of the
       dependent tile)
   * - DR-19
     - A START written while one tile runs and one is queued has no stated
       outcome, and one still crossing to core_clk may not be counted.
     - moderate
     - SLVERR and START_REJECTED, with the queue unchanged, counting a START
       sent in the previous axi_clk cycle as held.
     - ``+test=full_start`` (third START at 0 to 6 cycles after the second)
     - passes, and was already refused correctly before 47ff172
   * - DR-20
     - Skew between the core_clk and axi_clk pins is taken as zero, so a late
       axi_clk from the integrator's divider breaks hold on the crossing paths
       and the scan hops between the clocks.
     - moderate
     - 20 ps of extra uncertainty on every path between the clocks, in both
       modes, and the same limit stated for the top level in the integration
       notes.
     - ``signoff run`` timing (both modes)
     - run 06 sign-off left 35 scan_in paths into axi_clk flops short by up
       to 28.1 ps. After the ECO (run 06e) every path between the clocks meets
       setup and hold in both modes.
   * - DR-21
     - After a core reset the input FIFO takes up to eight beats that belong to
       no command, so the next tile is shifted by eight columns.
     - serious
     - ``s_axis_tready`` is high only while a held command is owed beats.
     - ``+test=no_command_beats``, ``+test=core_reset``
     - passes on 47ff172 (8 beats were taken before it)
   * - DR-22
     - A ready output taken from a flop is still high at the first edge that
       samples its reset pin low, so a transfer completes there and is lost,
       and an AXI4-Lite master can wait for a response forever.
     - moderate
     - Every ready and valid output is also gated with its reset pin, and the
       pin budgets leave room for that gate.
     - ``+test=reset_first_cycle``, ``signoff run`` timing (reset pin to port)
     - bench passes on 47ff172. The reset-to-port paths meet setup and hold
       in run 06 sign-off with the budgets of 23c6207.
   * - DR-23
     - The rule that chooses STAGES by the cell count nearest the estimate can
       choose two stages, which cannot reach the throughput goal.
     - minor
     - The specification chooses between three and four stages, since two give
       1.75 updates per cycle against the goal of 2.4375.
     - the specification, section Design, and ``+test=workload``
       (2.4375 at three stages)
     - three stages are built (56,177 cells at three, 41,368 at two, 77,697
       at four after synthesis)

Release 1.2: saturation flags
=============================

Before the release 1.2 RTL and bench were trusted, the changed specification,
the interface document and the ECO plan (run record "Release 1.2 ECO plan")
were read against the requirements alone, with no look at the RTL, the bench
or the flow, and worked through cycle by cycle. SR-1 to SR-13 are the findings
of that reading. SR-14 comes from the fault runs of the bench. The tests named
``+test=sat_*`` are in the patched bench (``eco/sat_status/tb.patch``), and
``signoff run`` names a check of ``signoff/wse_engine_sat.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 22 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SR-1
     - The read rule counted from the edge c at which the output register
       takes the point. A W1C clear written while the point waits between
       cycles 10 and 11 (``m_axis_tready`` low) clears the bit, and every read
       after c then returns 0, against the rule.
     - error
     - The interface document counts from the edge e at which the cycle-10
       register takes the point, and says that a clear after the set clears
       the bit even while the point waits.
     - ``+test=sat_stall`` (33 stalls placed around clipped points, the bit
       cleared each time it shows, set exactly once)
     - passes on the patched RTL
   * - SR-2
     - "Held for two core_clk cycles" allowed a ``sat_flag`` loaded one cycle
       late, which sets the bit at e+3 and breaks the read rule by one edge.
     - ambiguity
     - The specification fixes the structure: ``sat_flag`` loads the event at
       e and holds it through e+1, so exactly one axi_clk edge, e+1 or e+2,
       samples it.
     - ``+test=sat_race`` (the read at the first axi_clk edge at or after the
       clipped beat's handshake shows the bit and the read one edge earlier
       does not, for each stage, so both axi_clk phases occur)
     - passes on the patched RTL
   * - SR-3
     - For a stage below ACTIVE_S no port shows c, and in a joined run the next
       tile's first rows can set a flag before the previous tile's last beat
       leaves.
     - ambiguity
     - The specification states that the flags belong to points, and that a
       STATUS read that counts a tile in TILES_DONE shows every flag of its
       points.
     - the bench model's windows in every STATUS read of every run
     - passes on the patched RTL
   * - SR-4
     - The final database is filled, so a new cell can only go where filler
       cells are removed, and the frozen check may count them as removed cells.
     - error
     - The ECO removes the fill, places the new cells with every start cell
       locked, and fills again, as release 1.1's timing ECO does.
     - ``signoff run`` (frozen: ``cells_removed``, ``cells_moved``)
     - see the release 1.2 run record
   * - SR-5
     - Each stage adds 11 loads to its enable copies, and a copy at the RTL's
       cap of 40 would pass the signed-off limit of 48 with its scan input.
     - weakness
     - The new loads are spread over eight copies of each stage. The worst
       copy goes from 20 to 21 sinks in a generic synthesis of the RTL.
     - ``make fanout`` on the ECO database
     - see the release 1.2 run record
   * - SR-6
     - Goals on ``cells_added`` and ``nets_rerouted`` set from the first trial
       cannot fail.
     - weakness
     - ``cells_added`` is bounded by the cells of the copied cones, counted
       from the patched netlist before the ECO runs, plus a repair allowance
       fixed in the plan.
     - ``signoff run`` (goals)
     - see the release 1.2 run record
   * - SR-7
     - The requirements ask for full scan, so new flops left out of the chains
       break a target, capture unknown values in a scan test and come out of a
       scan test holding arbitrary flags.
     - error
     - Fixed in the second version of the ECO: ``scan_insert.tcl`` swaps
       the 39 flops for SDFH cells and stitches each into a chain of its own
       clock, with the lengths kept within one flop (1,745 or 1,746).
       On a copy of run 20's ECO database with the stitch applied, the scan
       shift passed on all 8 chains (13,963 flops), and failed with one link
       left open and with one new flop's SE left open.
     - ``make scan-shift`` on the ECO database
     - fixed (7d1076c); the shift on run 21's database is in its record
   * - SR-8
     - New sinks on existing clock leaves can raise their slew and move the
       arrival of the flops already there, and the frozen check does not see
       it because the new flops are listed under ``except``.
     - weakness
     - The leaves are judged by the sign-off timing checks and the own clock
       check on the ECO database, in both modes at both corners.
     - ``signoff run`` (clocks, electrical, slack), ``make clocks``
     - see the release 1.2 run record
   * - SR-9
     - With coefficients large enough for sat20 to act, a clamped L can keep an
       update in range that would otherwise clip, so no flag is raised.
     - weakness
     - Accepted and stated in the specification. With the Laplacian set L never
       reaches the clamp.
     - the specification, section Saturation flags
     - documented
   * - SR-10
     - The reset windows were given loosely ("the last two cycles").
     - ambiguity
     - The specification gives them in the F and E terms of the Resets
       sections.
     - ``+test=sat_race`` (core reset one and two edges before the sampling
       edge), ``+test=sat_resets``
     - passes on the patched RTL
   * - SR-11
     - ID is unchanged, so host software cannot tell release 1.2 from 1.1, and
       a driver that treats any bit of STATUS[15:8] as an error now stops on a
       clip.
     - weakness
     - The change request keeps every register and address as it is. The
       integration notes say which release has the bits and how to read them.
     - the integration notes, section Host sequencing
     - documented
   * - SR-12
     - The test list lacked the column and row boundaries, a stage above
       ACTIVE_S with data that would clip, and STAGES = 2 and 4.
     - weakness
     - The bench clips at columns 4·s and 127−4·s of each stage and leaves the
       neighbouring halo columns clipped with the flag at 0, clips the last row
       of a tile, and runs tiles with A = 1 and 2 tall enough for the next
       stage to reach the clipped points. STAGES = 2 and 4 were elaborated,
       linted and simulated with a scratch bench of single tiles, not with the
       top-level bench, which runs at STAGES = 3.
     - ``+test=sat_stages``
     - passes on the patched RTL
   * - SR-13
     - The cell estimate counted only the column compares, although the row
       test needs the tile rows as well.
     - open
     - The row test reads the sign bits of the window's existing row and
       remaining-row counters, as the point flags do, so it needs no compare.
     - the copied cones (release 1.2 run record)
     - see the release 1.2 run record
   * - SR-14
     - A range bit that also counts the rows after the tile cannot be told from
       the right one: during a drain the input points are zero, so p, pm1 and
       k of every such point are 0 and nothing clips. A mutant that drops the
       row-after test, or the run-start reset of the range bits, would survive
       if it were drawn.
     - weakness
     - None in the design. The case is listed, and the bench cannot reach it.
     - none
     - open, unobservable
