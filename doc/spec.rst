===========================
Wave-stencil cascade engine
===========================

Design
======

The engine ``wse_engine`` advances a 2D acoustic wavefield by up to ``STAGES``
time steps in one pass over memory. Every point gets

   p(n+1) = 2·p(n) − p(n−1) + k·L(p(n))

where L is an eighth-order cross stencil (radius 4 in x and y, five symmetric
coefficients) and k is the per-point v²·dt²/h². A tile 128 columns wide streams
in row by row, one point per core_clk cycle, and passes through ``STAGES``
identical stages. Each stage computes one time step and hands its result to the
next, so the memory bandwidth stays at one point in and one point out per
cycle whatever the number of steps. The scheme of chained row buffers follows
K. Sano, Y. Hatsuda and S. Yamamoto, *Scalable Streaming-Array of Simple
Soft-Processors for Stencil Computations with Constant Bandwidth* (IEEE
Symposium on Field-Programmable Custom Computing Machines), here as a
fixed-function, fixed-point pipeline. Boundary damping and source injection
are done outside the engine, between passes.

The block is one flat ASAP7 macro with core_clk at 833 ps (1.2 GHz) and two
SRAMs (``fakeram7_64x256``, 64 words of 256 bits) in each stage. ``STAGES`` is
a parameter from 2 to 4 and is 3 by default. The host chooses at run time how
many stages a tile uses (ACTIVE_S). The ports, the registers and the outcome of
every request are given in the interface document (Wave-stencil cascade engine
interface).

The throughput goal of 2.4375 point updates per cycle rules out two stages,
which reach at most 2 × 112/128 = 1.75 (section Latency and throughput). The
choice between three and four stages is made on cell count. Three stages
synthesise to 56,177 cells, while the first synthesis gave 77,697 for four
stages and 41,368 for two, so ``STAGES`` is 3 and the floorplan is built for
that value.

Units
-----

Every module has its own file in ``rtl/`` and the flow finds objects by the
instance names below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Module
     - Role
   * - ``u_stream_in``
     - ``wse_stream_in``
     - input FIFO (8 deep), beat credit, ``s_axis_tready``, tlast check against the column count
   * - ``u_stall``
     - ``wse_stall_ctrl``
     - global enable decision, its root flop and copies
   * - ``u_tile``
     - ``wse_tile_ctrl``
     - commands (one running, one queued), follow and drain, held count, TILES_DONE
   * - ``u_regs``
     - ``wse_axil_regs``
     - AXI4-Lite slave and register file on axi_clk
   * - ``g_stage[s].u_stage``
     - ``wse_stage``
     - one time step. It contains ``u_rowbuf`` (``wse_rowbuf_ctrl``),
       ``u_window`` (``wse_window``), ``u_arith`` (``wse_arith``) and the SRAM
       wrappers ``u_sram_even`` and ``u_sram_odd`` (``wse_sram_64x256``, each
       with the macro as ``u_macro``)
   * - ``u_halo``
     - ``wse_halo_trim``
     - selects stage ACTIVE_S, trims the halo, pushes output points
   * - ``u_stream_out``
     - ``wse_stream_out``
     - output FIFO (8 deep) and ``m_axis_*``

Clock gates use ``wse_clock_gate``, a wrapper of the kit cell
``ICGx1_ASAP7_75t_L``. Its test enable is ``scan_en`` everywhere.

Data flow
=========

Stage 1 takes points from the input FIFO, and stage s takes the output
register of stage s−1. A stage receives (k, p(n−1), p(n)) of one point in every
enabled cycle and emits (k, p(n), p(n+1)), so the next stage sees the new value
as its p(n) and the old one as its p(n−1).

When a stage takes the point with raster index i (i = row·128 + column,
counted from the tile start), it computes the point i − 516. In 2D terms that is
column x−4 of row y−4, and for x < 4 it is column 124+x of row y−5. Each stage
therefore lags the previous one by 4 rows and 4 columns. Columns are not masked
at the tile edges, so after A steps the outer 4·A columns on each side are halo
and only columns 4·A to 127−4·A leave the engine.

Number formats and arithmetic
=============================

The model, the RTL and the testbench use these formulas bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Quantity
     - Format
     - Meaning
   * - p
     - 16-bit signed
     - Q0.15 wavefield value
   * - k
     - 16-bit unsigned
     - Q0.16 factor v²·dt²/h²
   * - coef_d (d = 0 to 4)
     - 16-bit signed
     - coefficient value coef_d·2^−(12+shift_d)
   * - shift_d
     - 4-bit unsigned
     - 0 to 15
   * - L
     - 20-bit signed
     - Q4.15 stencil result

The centre is p0 = p(x, y) and the taps at distance d are p(x−d, y),
p(x+d, y), p(x, y−d) and p(x, y+d) after row masking. The update is computed in
these steps, where ``>>>`` is an arithmetic right shift (floor division by a
power of two).

#. s_0 = p0 sign-extended to 18 bits, and s_d is the exact 18-bit signed sum of
   the four taps at distance d.
#. prod_d = coef_d · s_d, 34-bit signed and exact.
#. t_d = prod_d >>> shift_d, sign-extended to 40 bits.
#. acc = t_0 + t_1 + t_2 + t_3 + t_4, 40-bit signed. It cannot overflow.
#. L = sat20((acc + 2^11) >>> 12), where sat20 clamps to [−2^19, 2^19 − 1].
#. kL = k · L with k unsigned, a 37-bit signed exact product.
#. term = (kL + 2^15) >>> 16, 21-bit signed.
#. p(n+1) = sat16(2·p0 − pm1 + term), where sat16 clamps to [−32768, 32767] and
   pm1 is p(n−1) at (x, y).

Both roundings add one half and then floor, so an exact half always rounds
towards plus infinity (−1.5 becomes −1).

The tests use the eighth-order 2D Laplacian below. With this set the magnitude
of L never exceeds 426,074, so sat20 acts only with larger coefficients. sat16
acts whenever 2·p0 − pm1 + term leaves the 16-bit range.

.. list-table::
   :header-rows: 1

   * - d
     - Value
     - coef_d
     - shift_d
   * - 0
     - −5.694444
     - −23324
     - 0
   * - 1
     - 1.6
     - 26214
     - 2
   * - 2
     - −0.2
     - −26214
     - 5
   * - 3
     - 0.0253968
     - 26631
     - 8
   * - 4
     - −0.0017857
     - −14980
     - 11

Row buffer
==========

Each stage keeps its last rows in a pair of SRAMs that share address and
controls. Word c holds column 2c in the even SRAM (``u_sram_even``) and column
2c+1 in the odd SRAM (``u_sram_odd``), so one access moves 512 bits. While
row y enters, the 256 bits of one column are laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - [127:0]
     - p(n) of rows y−8 to y−1, row y−8 in [15:0] and row y−1 in [127:112]
   * - [191:128]
     - p(n−1) of rows y−4 to y−1, row y−4 in [143:128]
   * - [255:192]
     - k of rows y−4 to y−1, row y−4 in [207:192]

Every SRAM access happens in an enabled cycle. Counting the stage's own input
column x from 0 to 127, even columns read and odd columns write.

.. list-table::
   :header-rows: 1

   * - Column x
     - Access
   * - 2c−2 (c = 1 to 63), and 126 for word 0 of the next row
     - read word c
   * - 2c+3 (c = 0 to 62), and 1 of the next row for word 63
     - write word c

Word c is therefore rewritten five columns after it was read, and the read
between the two writes (column 2c+2) fetches word c+2. Word 63 is written at
column 1 of the next row, long before it is read again at column 124.

The read data pass through four registers on their way to the window.

* The 512-bit capture register sits at the SRAM pins and loads on the edge
  after each read, whether or not that cycle is enabled. Its clock gate takes a
  registered "read last cycle" flag instead of the enable, because the SRAM
  output becomes unknown after any cycle without an access.
* The odd column's 256 bits are copied into a hold register when the even
  column is consumed. A stall can let the next read overwrite the capture
  register before the odd column is used.
* The even column's new word (rows shifted down by one, the new point added)
  waits in a 256-bit staging register.
* Both halves load the 512-bit write-word register together at the end of the
  odd column, and the word is written at column 2c+3.

The SRAM model ``sim/fakeram7_64x256.sv`` overwrites the addressed word on a
write and returns the old word during that cycle. Its output is unknown in
every cycle that follows a cycle without an access. The kit ships the macro
only as an empty stub, and its other models OR new data into the old word,
which would corrupt every row from the second on.

Window and row masking
======================

The vertical taps of centre column x−4 come from the column vector presented
at column x−4 (rows y−8 to y−1 from the SRAM and the new point of row y),
delayed by four enabled cycles. The horizontal taps come from a 9-deep shift
register of row y−4, and p(n−1) and k of the centre are delayed alike. The
window register (the 17 p values, pm1, k and the position flags) loads at the
end of the enabled cycle in which column x arrives.

Let yc be the centre's row in its own tile. The vertical tap at distance dy
(dy = −4 to 4, dy ≠ 0) is forced to zero when yc + dy < 0 or yc + dy > H−1.
Horizontal taps and the centre are never masked. Within a run all tiles have
the same H, rows before the run's first tile count as negative rows, and rows
after the run's last tile count as rows H and above of that tile. Row positions
are signed and at least 18 bits wide, because at H = 65535 the test
yc + dy > H−1 reaches 65538 and the stage positions run 4·STAGES rows and more
beyond the tile.

Arithmetic pipeline
===================

The update takes 11 enabled cycles from the window register to the output
register in every stage, with the window register loaded at the end of cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 1, 2
     - pre-add the taps in pairs, then in quads (18-bit s_d)
   * - 3
     - five 16 × 18 products as radix-4 Booth partial products, compressed to a
       registered carry-save pair
   * - 4
     - final add of each product (34 bits)
   * - 5
     - shift each product by shift_d
   * - 6
     - sum of the five terms (40 bits)
   * - 7
     - L = sat20 rounding
   * - 8
     - k·L (17 × 20 bits) as a registered carry-save pair
   * - 9
     - final add of k·L
   * - 10
     - term and p(n+1) = sat16(...)
   * - 11
     - output register {k, p0, p(n+1)} and the flags (output point, row last, tile last)

The multipliers are written as Booth encoders and carry-save trees, not with
the ``*`` operator. A stage's pipeline depth is P = 12. The point whose input
the stage takes in enabled cycle t appears in its output register in enabled
cycle t+12, counting enabled cycles only.

Saturation flags
================

Release 1.2 adds one sticky flag per stage to STATUS, SATURATED_s at bit
10 + s − 1 for stage s = 1 to ``STAGES`` (bits [12:10] at ``STAGES`` = 3). In
releases 1.0 and 1.1 these bits read 0. The flags tell the host that an update
was clipped, which means that the velocity model, the time step or the source
scaling is wrong, without reading the tiles back.

Stage s raises a saturation event for a point when all of these hold:

#. s ≤ A, the ACTIVE_S of the point's tile.
#. The point lies in row 0 to H−1 of its tile and in column 4·s to
   127 − 4·s, the columns whose value at stage s does not depend on the
   columns of a neighbouring row.
#. 2·p0 − pm1 + term lies outside [−32768, 32767], so that sat16 changes it,
   either way (section Number formats and arithmetic).

A point in a halo column of stage s (columns 0 to 4·s − 1 and 128 − 4·s to
127), a point in a row before or after its tile, and every point of a stage
above A never raise an event. The points whose value the reference model and
the hardware may compute differently near the ends of a run all lie among
these (section Reference model). In a stage below A, the columns 4·s to 4·A − 1
and 128 − 4·A to 127 − 4·s do count although they never reach ``m_axis``: their
value is exact, and the points that later stages compute from a clipped value
carry the error. The clamp of L (sat20) raises no event.

The event is decided at the core_clk edge e at which the stage's cycle-10
register takes the point (section Arithmetic pipeline), with the range of item
2 carried from the window register beside the point flags. A point raises at
most one event in each stage, however long the pipeline stalls around it,
because only an enabled cycle decides. The stage's ``sat_flag`` loads the
event at e and holds it through the next edge, so it is high for the two
core_clk cycles after e, as ``u_stream_in`` holds a tlast error. Exactly one
axi_clk edge, e+1 or e+2, samples it, and ``u_regs`` sets SATURATED_s at that
edge. The bit stays 1 until a W1C write clears it. An event sampled at the edge
of the clear wins, and the bit stays 1.

The flags belong to points, not to tiles. In a run of joined tiles, stage 1
decides the first rows of the next tile while the end of the previous tile is
still in the later stages, so a flag can be set by the next tile before the
previous tile's last beat leaves. Every event of a tile's points is decided
before that tile's last beat leaves ``m_axis``, so a STATUS read that counts
the tile in TILES_DONE also shows all of its flags.

The clamp of L (sat20) raises no event. With the Laplacian set of the tests L
never reaches it, but with larger coefficients a clamped L can keep an update
in range that would otherwise have clipped, and no flag is then raised.

A core reset keeps the bits, like the other sticky bits, and clears the range
flags in the stage pipelines and ``sat_flag``. With F the first core_clk edge
that samples ``core_rst_n`` low, an event decided at F−1 or earlier is always
recorded, one decided at F is recorded only if F+1 is an axi_clk edge, and no
event is decided after F. An AXI reset clears the bits, and with E the last
axi_clk edge that samples ``axi_rst_n`` low, an event sampled at an axi_clk
edge up to E+1 is lost and one sampled from E+2 on is recorded (E+1 and E+2
counted in axi_clk edges). The timing at the register port is given in the
interface document (Wave-stencil cascade engine interface, section Registers).

Stall and enable
================

One global enable advances every stage, every row-buffer schedule and every
window. A cycle in which it is high is an enabled cycle. The decision for cycle
t is made in cycle t−1 and registered at the end of t−1 into a root flop and
into parallel copy flops with the same D input. The copies drive the clock-gate
enables, the D-side enables of control state and the SRAM controls of their
region.

The enable for cycle t is high when both conditions hold in cycle t−1.

* The input FIFO holds a point that has not already been granted
  (count(t−1) ≥ 1 + en(t−1)), or the engine is draining.
* The output FIFO has room for every push that may already be in flight plus
  one (free(t−1) ≥ 1 + en(t−1)).

Counting the granted points lets the input FIFO empty exactly at the end of a
tile, so a gap in ``s_axis_tvalid`` before the last points of a tile never
stalls the engine for good. ``m_axis_tready`` reaches only the read side of the
output FIFO.

Datapath flops have no reset and sit behind clock gates, about 32 flops to a
gate, each gate enabled by one of the copies. Control state (schedules,
positions, valid flags, FIFO pointers, command state) runs on the free-running
clock with a D-side enable and a synchronous reset, so a reset reaches it
during a stall and in a stage that is switched off.

The copies and each stage's coefficient and shift shadow registers carry
``(* keep *)`` because synthesis would otherwise merge registers with equal
inputs. In the signed-off netlist no copy or shadow flop may drive more than
48 sinks (scan input included). The RTL keeps each copy at 40 or fewer to leave
room for the scan stitch and for repair. Each stage holds three copies of its
shifts, one for each third of the shifter outputs, and the complement of each
copy in a register of its own, so the shifter's selects need no inverters. Each
copy has its own clock gate, which keeps synthesis from merging the copies.

Tiles and runs
==============

A tile is 128 columns wide and H rows high (TILE_HEIGHT, 1 to 65535). Writing
START creates a command that captures TILE_HEIGHT, ACTIVE_S, the coefficients,
the shifts and the JOIN bit written with START as they are at that moment. The
core holds at most two commands, one running and one queued, and each stage
loads its shadow registers from the running command when a run starts.

A run is a sequence of tiles with equal captured settings that follow each
other without a gap, each one after the first started with JOIN = 1. The
decision is made in the cycle in which the pipeline takes the last input point
(row H−1, column 127) of the running tile.

* If a command is queued at that point, has settings equal to the running
  tile's and was started with JOIN = 1, it follows. It becomes the running
  tile, and its first point is taken in the next enabled cycle. Every stage
  receives one credit, which it spends when its centre passes the last point
  of the tile and continues at row 0.
* Otherwise the engine drains. The pipeline keeps advancing with zero input
  points for 524·A enabled cycles, until the tile's last output point has been
  pushed into the output FIFO. Once the last beat has left ``m_axis`` the
  command retires, and a queued command, if any, starts a new run. The number
  of idle cycles between two runs is not specified.

Draining whenever the settings change keeps one coefficient set in the
pipeline at a time. JOIN is needed as well because after a follow the end of
the running tile's output stays in the pipeline until 524·A points of the next
tile have pushed it out. A host whose next input depends on this output would
wait for it forever, so the engine follows only when the host has declared with
JOIN that the next input does not wait. JOIN is kept out of the settings
compare, and it has no effect on a command that starts from idle or after a
drain. Stages beyond ACTIVE_S keep their datapath clock gates closed and their
control state held for the whole run.

The input FIFO takes a beat only for a command that the core holds
(Wave-stencil cascade engine interface, section Input stream).
``u_stream_in`` keeps the beat credit as the number of rows still owed to the
held commands. The height of a new command is added one cycle after ``u_tile``
creates it, from a copy registered on core_clk, to keep the path from the
axi_clk settings register out of the adder. The last beat of a row takes one
row off a cycle later, which keeps ``s_axis_tvalid`` out of the adder too. In
the cycle between, the pending command counts as owing a row. Because every
command brings whole rows, the beat credit is 128 times this count less the
input column count, and it is above zero exactly when a row is owed. The count
needs 17 bits (two commands of 65535 rows). Points in the FIFO go to the
pipeline only while a tile runs.

Resets
======

Each domain has its own synchronous reset, registered once at the port
(``core_rst_q``, ``axi_rst_q``). Every ready and valid output of a domain, and
``m_axis_tlast``, also passes one AND gate with the domain's reset pin in
``wse_engine``. The registered reset acts one edge late, so without this gate
a transfer would complete at the first edge that samples the pin low. The
input FIFO and the register block take their handshakes from the gated port
values, so they take nothing at that edge either. Otherwise a beat with a wrong
tlast or a START write taken there would reach the other domain. The output
FIFO can still pop a beat internally at that edge, and the reset clears the
effect one edge later before anything leaves the core domain.

A reset of one domain alone has the effects below. The timing at the pins is
given in the interface document (Wave-stencil cascade engine interface, section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Keeps
   * - core_rst_n
     - running and queued commands, both FIFOs, the beat credit, TILES_DONE,
       the input column count and all other core state
     - the register file and the sticky STATUS bits
   * - axi_rst_n
     - the register file (to its reset values), the sticky STATUS bits and the
       AXI4-Lite channel state
     - running and queued commands, which complete with their own captured
       settings, the FIFOs and TILES_DONE

Latency and throughput
======================

Let a be the cycle in which the first input beat is accepted, with an empty
engine and an empty input FIFO, ``s_axis_tvalid`` held high from that beat on
and ``m_axis_tready`` held high. The cascade latency is the number of cycles
from a to the cycle in which the first output beat (row 0, column 4·A) is
offered.

#. The beat is written into the input FIFO at the end of cycle a. The enable
   decision sees it in cycle a+1, so stage 1 takes raster index 0 in cycle a+2.
#. A stage shows point j in its output register 516 + 12 = 528 cycles after it
   takes input j, and the next stage takes that register as its input j in the
   same cycle. Stage A therefore shows point j in cycle a + 2 + j + 528·A.
#. The first output point is j = 4·A. It is pushed into the output FIFO at the
   end of cycle a + 2 + 532·A and offered from the next cycle.

The first output beat is thus offered in cycle a + 532·A + 3, which is
A·(4·128 + 4 + P) + 4·A + 3 with P = 12. The latency does not depend on
STAGES.

.. list-table::
   :header-rows: 1

   * - STAGES
     - ACTIVE_S = 1
     - ACTIVE_S = 2
     - ACTIVE_S = 3
     - ACTIVE_S = 4
   * - 2
     - 535
     - 1067
     -
     -
   * - 3
     - 535
     - 1067
     - 1599
     -
   * - 4
     - 535
     - 1067
     - 1599
     - 2131

With the input always valid, the output always ready and JOIN set on every
START after the first of a run, the tiles of a run follow each other without
a lost cycle. One output row of 128 − 8·A beats leaves every 128 cycles, and
each beat carries A point updates.

.. list-table::
   :header-rows: 1

   * - ACTIVE_S
     - Beats per row
     - Point updates per cycle
   * - 1
     - 120
     - 0.9375
   * - 2
     - 112
     - 1.75
   * - 3
     - 104
     - 2.4375
   * - 4
     - 96
     - 3.0

The testbench measures the figure as A × (output beats of rows r0 to r1−1),
divided by the cycles from the first beat of row r0 to the first beat of row
r1, where r0 is the first and r1 the last output row of the run. Every lost
cycle inside that window lowers it, which a measurement from the first to the
last beat would hide.

Floorplan
=========

Size
----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - SRAM, 33.25 × 46.8 µm
     - 1,556 µm²
   * - six SRAMs (STAGES = 3)
     - 9,336 µm²
   * - standard cells, 51,000 × 0.17 µm² (estimate)
     - 8,700 µm²
   * - core at 54% utilization
     - about 33,400 µm²

The core is sized at 54% utilization counting the cells and the SRAMs. The
die, which is the outline the top level sees, has a width-to-height ratio of
1.6:1, and eight rows (2.16 µm) are left between core and die on every side for
the pins. With n rows of 0.27 µm the die is 0.27·n + 4.32 µm high and 1.6 times
that wide, and both edges fall on the row and site grid, because 1.6 × 0.27 µm
is exactly eight sites of 0.054 µm. The row count is the one whose core area
comes nearest to the 54% target among those whose die fits inside the outline
frozen with the RTL: at most 241.488 µm wide, 152.550 µm high and 36,839 µm²
(the die of the first full pass on the frozen RTL). The outline is frozen for
``STAGES`` = 3 (section Design).

The cell estimate was made with about 3,200 hold cells, two on each of the 264
inputs of each SRAM. The built design needs about 5,900 (5,866 in release 1.1,
counted by the endpoint they serve at FF with ``eco/review/hold_classes_report.tcl``),
because the SRAMs are only part of the need:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Endpoint
     - Cells
     - Reason
   * - SRAM inputs (1,584)
     - 2,589
     - 55 ps of hold (50 ps, typical-only, derated by 10%) with the 8 ps
       uncertainty and the 10 ps repair margin exceed the 45 ps from the
       write-word and address registers by about 40 ps. One ``HB4xp67``
       gives 37 to 70 ps at FF, and the repair puts a second one on about
       two thirds of the write-data inputs, so 1.6 a pin.
   * - datapath and control flops
     - 2,269
     - transfers without logic between them (delay lines, copies) need one
       delay cell wherever the capture group's clock comes more than about
       15 ps after the launch group's, and the gated groups spread over
       63 ps at SS
   * - scan inputs
     - 745
     - one delay cell on each scan hop inside a clock driver's group
   * - from axi_clk to core_clk
     - 175
     - the settings registers of ``u_tile``, since paths between the clocks
       carry 28 ps of hold uncertainty
   * - input ports and other
     - 88
     - the input budgets' minimum delay of 0

For the frozen RTL the synthesized cells (with the scan flops counted at their
final size) and SRAMs take 19,002 µm², which 54% would put in 546 rows. A 1.6:1
die of 544 or more rows is wider than the outline (241.920 µm at 544 rows), so
the floorplan takes 543 rows, which give a core of 237.168 × 146.610 µm at
54.6% and a die of 241.488 × 150.930 µm = 36,448 µm², 1.620 µm lower than the
outline.

Placement
---------

The core is cut into three stage columns of about 77 µm from west to east,
following the stream. In each column the two SRAMs of the stage stand one
above the other against the north edge, at the east side of the column, with
their pins facing west into the stage logic. The lower SRAM is mirrored (MX)
and the upper one is not (R0), so the two read-data windows (256 pins each in
12.3 µm of M4) meet at the middle of the stack. The capture, window and
write-word registers are placed beside these windows, and the arithmetic lies
west and south of them. Each stage's output register sits at the column's
south-east corner, and the 48-bit stage bus passes below the stack into the
next column.

The stack is 2 × 46.8 + 2.04 = 95.6 µm tall, which leaves a south band of
about 51 µm. It holds the stall root, the tile control, the AXI4-Lite block in
the middle third and the output FIFO in the south-east corner beside the
stream-out pins. The input FIFO sits at the west edge.

Every SRAM signal pin must lie on an M4 track. The M4 tracks run at
y = 0.012 + 0.048·n µm and the macro's pin centres are 0.060 + 0.048·n µm from
its origin, so an R0 SRAM needs its origin on a multiple of 0.048 µm and an MX
SRAM needs it 0.024 µm off that grid. The macro is 975 pitches tall, so the gap
between the two SRAMs of a stack must be 0.024 µm plus a whole number of
pitches. The smallest such gap of at least 2 µm is 2.040 µm.

Every SRAM has a 2 µm halo and a placement blockage over the first 2 µm of its
pin channel. Every row beside an SRAM keeps a tap cell within 30 µm. Rows
shorter than 14 µm beside a macro get no taps, so the floorplan avoids them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``core_clk``
     - south, first pin from the south-west corner, ``core_rst_n`` beside it
   * - ``axi_clk``, ``axi_rst_n``
     - south, beside the AXI4-Lite pins
   * - ``s_axil_*``
     - south, middle third
   * - ``scan_*``
     - south
   * - ``s_axis_*``
     - west
   * - ``m_axis_*``
     - east, below the third SRAM stack

Signals route on M2 to M7. M8 and M9 carry the supplies.

Clocks and scan
===============

``core_clk`` enters at the south-west corner, where the chip-level spine taps
in. Its tree runs east along the south band and up into each stage column on
M5 and M6. At the SS corner the insertion delay must stay within 350 ps and
the skew within 80 ps, counted over every sink with the SRAM clock pins
included.

The tree builder stops at the clock gates, whose clock pins it balances as
sinks. Below each gate the tree is kept as small as the clock slew allows,
because the clock draws about a quarter of the block's power: a buffered
subtree under every gate, as the tree builder makes it, cost 17.8 mW in
release 1.0 (run 14). A gate drives its registers directly where they lie
within a half-perimeter of 30 µm and number 32 at most. A group that is spread
wider gets one LVT leaf buffer for each cluster of its registers, and so does a
directly driven group whose clock edge would stay over 35 ps at SS even behind
the strongest gate. The tree builder adds no balancing loads.

After the tree is built, each clock gate and each leaf buffer is sized so that
its registers' arrivals stray least from the median arrival, among the sizes
that keep their clock slew within 45 ps at SS. Of the sizes within 3 ps of the
best, the one that draws the least power is taken, LVT before SLVT. A group
that stays early at its weakest size gets a delay buffer in front of its
driver, in up to four rounds.

The SRAM clock pins are left off the tree during CTS. Each SRAM then gets a
clock buffer of its own beside its pin. The buffer is hung on the latest
ungated tree net near it that sees the clock before the middle of the SRAM's
window, which reaches from 20 ps ahead of its stage's flops to 5 ps behind
them. Only nets within 60 µm are used, because a far net's long wire would
make the SRAM late, and nets behind the balancing delay buffers are left out,
because their weak drive would slow both the SRAM and the gates behind them.
Delay buffers (about 15 ps each at SS) in front of the SRAM's buffer bring it
into the window. An SRAM that comes out late loses delay buffers or, if it has
none, moves to an earlier net. The buffer of an SRAM that is still outside is
sized toward the middle.

The SRAM hold time of 50 ps (estimate, typical-only model, the same at every
corner) is then met with about one delay cell (``HB*xp67``) on each SRAM
input, placed beside the write windows. The delay cells are allowed in hold
repair only, because they are too weak for any other repair.

``axi_clk`` is derived from core_clk by two outside the block, so its rising
edges coincide with every other core_clk edge. It enters on the south edge and
has its own tree with an insertion delay within 420 ps. Its latency at the
crossing registers is balanced to core_clk's within the skew budget, so the
paths between the clocks need no bulk hold buffering. These paths are ordinary
single-cycle paths and are timed. No clock is asynchronous, so the block has no
synchronizer.

The AXI side sends a START as a pulse of one axi_clk cycle, and the core
detects its rising edge. The previous-value flop keeps loading during a core
reset, so a pulse that spans the end of the reset is not taken. The core sends
a tlast error as a pulse of two core_clk cycles and the held count, the
out-of-reset state and TILES_DONE as levels. From release 1.2 each stage sends
its saturation event as a pulse of two core_clk cycles too, from its own
``sat_flag`` to ``u_regs``.

The AXI side decides every START on its own view of the held count, which must
never show fewer commands than the core holds. Edges below are core_clk edges,
and w is the axi_clk edge at which a START takes effect. The pulse is high from
w to w+2, and JOIN stays in the register block until the next START write, so
the core captures it together with the settings. The core sees the rising edge
in the cycle from w, creates the command at w+1 and shows it in the held count
from w+1. The AXI side registers that count at w+2. Between w and w+2 its BUSY
and QUEUED terms add the pulse itself, so the view counts the START from w on.

The next START cannot take effect before w+4, because the write channels take
no new request until the response has been accepted at w+2. It is decided
between w+2 and w+4 on the count registered at w+2, which already holds the
first START. The pulse term therefore decides no START in normal operation,
and it keeps STATUS exact between w and w+2. With three STARTs written as fast
as the channels allow to an idle core, taking effect at w, w+4 and w+8, the
first runs from w+1, the second is queued at w+5 and the view shows two
commands from w+6. The third START is decided between w+6 and w+8 and is
refused with SLVERR. The count falls only by a follow or a retire, and the
view then lags by one axi_clk cycle towards more commands. No START can
therefore reach a core that already holds two commands.

In shift mode both clocks run at 5 ns and ``scan_en`` holds every clock gate
open. Eight scan chains stitch every flop, balanced to within one flop, each in
its own strip of the core from west to east with both ends near the scan pins
on the south edge. ``scan_in`` and ``scan_out`` are declared in the RTL
(``scan_out`` tied to zero) and connected by the scan-insertion step.

The chains are first stitched by location after global placement, and again
once the clock tree is built. A chain then visits the flops of one clock
driver (clock gate or leaf buffer) together, in nearest-neighbour order, and
takes the drivers in falling order of their mean clock arrival. A hop between
drivers therefore launches late and captures early, so only the hops inside
one driver's group and the few between groups of equal arrival need hold
delay. Strict order sends the chain back and forth across its strip, so the
next driver is the nearest of those within 10 ps of the latest one left. A hop
may then capture up to 10 ps later than it launches, which the hold repair
covers with a few hundred delay cells. The axi_clk flops of a strip come last in its chain, behind a lockup
latch (``DLLx1``, open while its clock is low) clocked from the driver of the
last core_clk flop. The latch holds that bit until the falling edge, so the
axi_clk flop captures it safely whatever the skew between the two trees.

Release 1.2's ECO keeps these chains and inserts its 39 new flops into them as
SDFH cells, each into a chain of its own clock at the nearest link whose next
flop shares its clock leaf, among the chains that may still grow. The chains
stay balanced to within one flop (1,745 or 1,746 flops at ``STAGES`` = 3), and
the three ``saturated_q`` flops join the axi_clk part of a chain.

Power grid and IR drop
======================

The cell rails follow the rows on M1 and M2. Straps on M5 and M6 cross the
core and the SRAMs and reach the SRAM supply pins on M4. Straps on M7, M8 and
M9 carry the current up to the block pins on M8 and M9. M8 and M9 carry only
the supplies, while M7 is shared with signals.

The static drop must stay within 3% of the supply on each rail, which is
21 mV at the 0.7 V of TT. This is the block's own share, from the M9 feed
points down to the cell rails, because the drop above M9 belongs to the chip
level. Each SRAM counts 3.5 mW (estimate, typical-only model) on top of its
Liberty power. The drop is analysed from point sources on M9 at an assumed bump
grid rather than from whole M9 pins, so the spread along the M9 straps is
included. Measured from the die's lower-left corner, VDD is fed at
(25 + 50·i, 25 + 50·j) µm and VSS at (50 + 50·i, 50 + 50·j) µm, for every grid
point that falls inside the core. Each source is placed on the nearest M9 strap
of its net. The die of 241.488 × 150.930 µm takes 15 VDD points and 8 VSS
points, because the VSS row at y = 150 µm lies above the core.

Current
-------

The bench workload draws 88.1 mW at TT (release 1.1, run 19; run 16e gave the same),
41.6 mW of it in the six SRAMs and 46.5 mW in the logic; release 1.1.1 draws
88.63 mW (run 23), with the same 41.6 mW in the SRAMs. The currents below are
those of release 1.1. Each rail carries
126 mA, which is 2.6 µA/µm² over the logic and 6.4 µA/µm² over the SRAMs. A VSS
point carries 15.7 mA on average. The ones at (50, 100) and (200, 100) µm carry
about 21.4 and 21.8 mA, because their shares of the core (73 × 74 µm and
65 × 74 µm) hold three fifths of the first SRAM stack and three quarters of the
third. A VDD point carries 8.4 mA on average and about 12.0 mA at (75, 75) and
(75, 125) µm, whose shares of 50 × 50 µm each hold nearly half of the first
stack. Release 1.0 drew 99.9 mW (run 14), 58.2 mW of it in the logic, with
143 mA on each rail, 23.6 mA at the worst VSS point and 12.7 mA at the worst
VDD point.

Resistance
----------

The estimate takes each layer's resistance from the platform's parasitics
(per µm of a minimum-width wire) times the minimum width of the technology
LEF. The platform gives M8 and M9 none, so the values of the extraction rules
in ``flow/setrc.tcl`` stand in. The sign-off command uses the kit's own
resistances, so its IR check decides, not this estimate.

.. list-table::
   :header-rows: 1

   * - layer
     - kΩ per µm at minimum width
     - minimum width (µm)
     - sheet (Ω/sq)
   * - M1
     - 0.0704
     - 0.018
     - 1.27
   * - M2
     - 0.0462
     - 0.018
     - 0.83
   * - M5
     - 0.0193
     - 0.024
     - 0.46
   * - M6
     - 0.0119
     - 0.032
     - 0.38
   * - M7
     - 0.0125
     - 0.032
     - 0.40
   * - M8
     - 0.0084
     - 0.040
     - 0.34
   * - M9
     - 0.0089
     - 0.040
     - 0.36

A cut has 17.2 Ω on V1 to V3, 11.8 Ω on V4 and V5, 8.2 Ω on V6 and V7 and
6.3 Ω on V8.

Budget
------

Two formulas give the estimate. A strap that is loaded with i per µm and fed
from both ends, L apart, drops i·r·L²/8 in the middle. A feed point of current
I on a grid whose straps give R_x and R_y (Ω/sq, each layer's sheet divided by
its share of the layer, parallel layers combined) drops

   ΔV = I/(2π) · √(R_x·R_y) · (ln(r/a) − 1/2)

from a radius a of 1 µm (half an M9 strap) out to the farthest corner of its
share at r. For VSS, M8 and M6 give R_x = 0.64 Ω/sq and M9 and M7 give
R_y = 0.95 Ω/sq. VDD has the same R_y and R_x = 1.79 Ω/sq. The VSS estimate
takes the larger current of the two heavy points, 21.8 mA, with the larger
r of the two, 69 µm at (50, 100) µm, and the worst VDD point has r = 35 µm. Every term
below M8 is taken at the SRAMs' density, and the cell rails at four times the
mean density of the logic, since flops and clock gates cluster.

.. list-table::
   :header-rows: 1

   * - path
     - VSS estimate
     - VDD estimate
     - budget
   * - M9 and M8 from the feed point, with M7 and M6 alongside
     - 10.1 mV
     - 7.7 mV
     - 1.8% (12.6 mV)
   * - V8 under the feed point (half its current) and V7 at each M7 crossing
     - 0.25 mV
     - 0.66 mV
     - 0.1%
   * - M7 between M8 straps 4.545 µm apart, V6 (7 cuts, 0.21 mA)
     - 0.38 mV
     - 0.38 mV
     - 0.1%
   * - M6 between M7 straps 6.0 µm apart, V5 (16 cuts, 93 µA)
     - 0.18 mV
     - 0.18 mV
     - 0.1%
   * - M5 between M6 straps 5.4 µm apart
     - 0.24 mV
     - 0.24 mV
     - 0.1%
   * - V2 to V4 at each rail (3, 2 and 2 cuts, 20 Ω) and the M1 and M2 rails
       between M5 straps 5.4 µm apart
     - 4.1 mV
     - 4.1 mV
     - 0.6%
   * - total
     - 15.2 mV (2.2%)
     - 13.2 mV (1.9%)
     - 2.8% (19.6 mV)

The formula gives 0.56 mV for the rail term with M5 at 2.7 µm at release 1.0's
58.2 mW in the logic. At 5.4 µm the IR analysis of run 09 added 3.5 mV on each
rail with run 06's 45.2 mW in the logic, which is 4.5 mV at 58.2 mW, so the rail
term was 5.1 mV at release 1.0 and is 4.1 mV at 46.5 mW. The terms from M7 down
to M5 are taken at the SRAMs' density, which is the same in both releases; the
others scale with their point's current or with the logic's. The rail term stays
within its 0.6% (4.2 mV), and the total within 2.8%.
The 0.2% left over covers what the formulas leave out: the die edges beside the
outer feed points, the crowding of cells and SRAM pins, and the sign-off
command's own resistances.

With release 1.1's current the estimate gives 2.2% on VSS and 1.9% on VDD (at
release 1.0's it gave 2.4% and 2.1%). The sign-off command, with the kit's
resistances and the workload's own activity at the same 88.1 mW, reads 2.02% on
VSS (14.2 mV) and 1.52% on VDD (10.6 mV) on the routed database of run 16e, and
the same percentages in release 1.1's sign-off run (run 19)
(release 1.0, run 14: 1.84% and 1.47% at 99.9 mW). The grid therefore meets 3%
on each rail. Release 1.1.1, on its own die and at 88.63 mW, reads 1.44% on
VDD and 1.56% on VSS (run 23). In release 1.1 the sign-off figure on VSS rose
while the current fell: its worst point was beside an upper clock tree buffer
(``clkbuf_3_2_0_core_clk`` at 84.0, 110.2 µm), a local peak of one cell's
current that this estimate does not model. Its cause was not traced further.

Grid
----

M8 and M9 may be at most 2.0 µm wide and need 1.0 µm between straps wider than
1 µm, so one net can hold at most a third of either layer at even shares. VSS
has about half as many feed points as VDD and gets the larger share of M8,
which carries the current across the columns of feed points. The M8 straps
are centred on the bump rows, VSS on y = 50 µm and VDD on y = 25 µm, at a
pitch of 50/11 µm. Every feed point then lies on a crossing of M8 and M9 of its
own net, where the current can leave in four directions at once. pdngen keeps
the sum of both straps' spacing rules between straps of two commands, so a
VDD strap wider than 0.5 µm would need 1.5 µm of gap. That keeps VDD at
0.45 µm. The M7 straps lie under the M9 straps of the same net, so that M9, M8
and M7 meet in one via stack at every M8 crossing. M5 keeps the pitch of
5.4 µm. At 2.7 µm it would shorten the cell rails between via stacks, but its
V2 to V4 stack on every rail every 1.35 µm crowds the layers where the cells'
pins are reached. With M5 at 2.7 µm, run 11 left 23,835 violations on M2 and
M3 after its first detailed-route pass. The rail term of the budget is
therefore taken at 5.4 µm from the IR analysis rather than from the formula.

.. list-table::
   :header-rows: 1

   * - layer
     - width (µm)
     - pitch of each net (µm)
     - placement
     - share of the layer
   * - M9
     - 2.0
     - 6.0
     - 1.0 µm between VDD and VSS
     - 33% each
   * - M8
     - 2.0 VSS, 0.45 VDD
     - 4.545
     - VSS centred on y = 50 µm, VDD halfway between
     - 44% VSS, 10% VDD
   * - M7
     - 0.288
     - 6.0
     - under the M9 strap of the same net
     - 9.6% (14% of its tracks)
   * - M6
     - 0.544
     - 5.4
     - 0.096 µm between VDD and VSS
     - 20%
   * - M5
     - 0.12
     - 5.4
     - 0.072 µm between VDD and VSS
     - 4.4%
   * - M1, M2
     - 0.018
     - 0.54
     - on the row edges
     -

.. list-table::
   :header-rows: 1

   * - connection
     - via array at each crossing
   * - M1 to M2
     - V1 along the whole rail
   * - M2 to M5
     - stacked V2, V3 and V4 with 3, 2 and 2 cuts
   * - M5 to M6
     - 16 cuts
   * - M6 to M7
     - 7 cuts at a cut pitch of 0.078 µm
   * - M7 to M8
     - 54 cuts (VSS), 12 cuts (VDD), cut pitch 0.114 µm
   * - M8 to M9
     - 306 cuts (VSS), 72 cuts (VDD), cut pitch 0.114 µm

The cut pitches of V6, V7 and V8 are wider than the technology LEF's minimum,
because the DRC deck needs them. The IR analysis of the placed database of
run 09 gives 1.97% on VDD and 2.16% on VSS with M5 at 2.7 µm and these
resistances, and 2.12% and 2.36% with 0.4 Ω/sq on M8 and M9. With M5 at
5.4 µm the same analysis gives 2.47% and 2.64%, which leaves 0.36% of the
limit on VSS. These analyses took run 06's 86.8 mW and were not repeated at
the current of release 1.0 or 1.1, for which the sign-off figures under Budget
decide.

Timing budgets at SS
====================

Setup is checked at the SS corner (0.63 V, 100 °C) with 25 ps of uncertainty
and 5% derating on cells and nets, and hold also at FF with 8 ps. The
typical-only SRAM model is derated by 10%.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Budget
   * - SRAM read to capture register
     - 218 ps access + 10% = 240 ps (estimate), capture register at the pins
       and no logic on the path
   * - write word, address and controls to SRAM
     - 833 − 25 − 55 (setup 50 ps + 10%) − 20 (early SRAM clock) = 733 ps for
       clock-to-output and wire
   * - enable copy to clock-gate enable
     - one cycle, each copy placed within its region
   * - multiplier cycle, shift-and-sum cycle
     - about 600 ps of logic after uncertainty, flop overhead and derating,
       about 8 to 10 levels of simple gates
   * - axi_clk to core_clk and back
     - one core_clk period
   * - ``s_axis_*`` in and out
     - 375 ps outside, so 833 − 375 − 25 = 433 ps inside
   * - ``m_axis_*`` in and out
     - 330 ps outside, so 478 ps inside
   * - ``s_axil_*`` in and out
     - 830 ps outside of 1666 ps, so 811 ps inside
   * - ``core_rst_n`` in
     - arrives at most 150 ps after core_clk
   * - ``axi_rst_n`` in
     - arrives at most 500 ps after axi_clk

Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. Port
budgets count from the mean clock arrival at the registers. Every output port
comes from a flop and every input port goes to one. The reset pins also reach
their domain's ready and valid outputs through one AND gate each (section
Resets), and these are the only paths from an input port to an output port.
The reset budgets leave 283 ps for that path at ``s_axis_tready``, 328 ps at
``m_axis_tvalid`` and 311 ps at the AXI4-Lite outputs, because the reset pins
sit on the south edge and the stream ports on the west and east edges, up to
240 µm away. A reset comes from a register of the top level whose clock is
balanced to the block's registers, so it arrives one clock-to-output delay and
a short wire after the mean clock arrival. No multicycle path is planned, and
any timing exception must carry a written reason.

Reference model
===============

``model/wse_model.py`` is the bit-exact reference of the arithmetic, the
masking, the cascade over a run of tiles and the latency formula. It uses the
Python standard library only. You can print the latency and throughput table,
or compute the output beats of a case.

.. code-block:: console

   $ python3 model/wse_model.py latency
   $ python3 model/wse_model.py run tests/cases/golden_settings.hex tests/cases/golden_in.hex

The model's halo columns can differ from the hardware's near the ends of a run,
because the model reads zero outside the run. No halo column reaches an output.

From release 1.2 the model also gives the saturation flags of each tile
(section Saturation flags). ``saturation_flags`` returns one mask per tile with
bit s−1 for stage s, and ``run --saturation`` prints it after the tile's beats
as a comment line, which ``$readmemh`` skips. Release 1.2's model is a patch
in ``eco/sat_status/`` on the frozen one.

``tests/gen_cases.py`` writes the golden case of the testbench run
``+test=golden`` into ``tests/cases/`` (H = 6, ACTIVE_S = 3, two tiles, the
Laplacian set, with full-scale points that make p(n+1) saturate both ways).
Every file starts with a comment line that names the generator, and
``$readmemh`` skips it.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Contents
   * - ``golden_settings.hex``
     - 32-bit word
     - H, ACTIVE_S, COEF0 to COEF4 as register values, number of tiles T
   * - ``golden_in.hex``
     - input beat
     - {k, p(n−1), p(n)}, 48 bits, T·H·128 lines
   * - ``golden_out.hex``
     - output beat
     - {tlast, tdata[31:0]}, 33 bits

``python3 -m pytest tests/model`` checks the model against hand-computed
points, against a plain 2D reference and against the committed golden files.
It also shows that the checks fail on a wrong rounding and on a changed beat.
