=====================================
Wave-stencil cascade engine interface
=====================================

``wse_engine`` has an input stream and an output stream on core_clk and an
AXI4-Lite register port on axi_clk. You write the settings and START over
AXI4-Lite, stream the points of each tile in, and receive the updated points
with the halo columns removed. The computation itself is described in the
specification (Wave-stencil cascade engine, section Number formats and
arithmetic).

Ports
=====

The parameter ``STAGES`` (2 to 4, default 3) sets the number of stages built.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 833 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 1666 ps, rising edges on every other core_clk rising edge
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core domain, active low, at most 150 ps after core_clk
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - synchronous reset of the AXI domain, active low, at most 500 ps after axi_clk
   * - ``s_axis_tdata``
     - in
     - 48
     - core_clk
     - input beat {k[47:32], p(n−1)[31:16], p(n)[15:0]}
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - input beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - 1 on column 127 of every row
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - the engine can take a beat (section Input stream)
   * - ``m_axis_tdata``
     - out
     - 32
     - core_clk
     - output beat {p(n+A−1)[31:16], p(n+A)[15:0]}, A = ACTIVE_S of the tile
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - output beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - 1 on the last beat of every row, 0 while ``m_axis_tvalid`` is low
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - output beat accepted
   * - ``s_axil_awaddr``
     - in
     - 8
     - axi_clk
     - write address (bits [1:0] ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - axi_clk
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - axi_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axi_clk
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - axi_clk
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - axi_clk
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - axi_clk
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - axi_clk
     - read address (bits [1:0] ignored)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - axi_clk
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - axi_clk
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - axi_clk
     - read response, always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - axi_clk
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - test enable of every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, unused before scan insertion
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 before scan insertion

Every valid and ready output, and ``m_axis_tlast``, comes from a flop gated
with its domain's registered reset and then passes one AND gate with the
domain's reset pin. The reset pins are the only inputs with a combinational
path to an output port, which is why their arrival times above are bounded.

Cycles and edges
================

Edges are numbered per clock. A transfer on any channel completes at the rising
edge that ends a cycle in which its valid and ready are both high. When this
document says that a signal is high "from edge n", it is high in the cycle that
starts at edge n. Where a rule mixes the two clocks, edges are counted in
core_clk edges, and every other one of them is also an axi_clk edge.

Input stream
============

A tile is H rows of 128 points (H is TILE_HEIGHT of its command). You send its
points row by row, columns 0 to 127, one beat each, with ``s_axis_tlast`` high
on column 127 and low elsewhere. Tiles follow each other in the order of their
START writes with no separator, so the first beat after a core reset is row 0,
column 0 of the first tile.

The engine takes a beat only for a command that the core holds, running or
queued. It keeps a beat credit, which grows by 128·H when the core creates a
command (H captured by that command) and falls by one for every beat taken.
``s_axis_tready`` comes from a flop, apart from the reset pin gate, and does
not depend on ``s_axis_tvalid``. It is high in a cycle when, at the start of
that cycle, the 8-deep input FIFO holds at most 7 points and the credit is
above zero.

After a core reset the credit is 0, so ``s_axis_tready`` stays low until the
core has taken a START. For a START that takes effect at axi_clk edge w, the
core creates the command at core_clk edge w+1, and a beat that is already
waiting is taken at w+2 if the FIFO has room. A beat that you offer with no
command held for it is not taken and stays with you. The beats of a queued
command can enter the FIFO while the running tile is still being fed, and they
wait there until their tile runs. Hold ``s_axis_tdata`` and ``s_axis_tlast``
stable while ``s_axis_tvalid`` is high and the beat has not been taken.

The engine counts accepted beats modulo 128 from the core reset. A beat whose
``s_axis_tlast`` disagrees with that count sets STATUS.TLAST_ERROR and is
otherwise used as counted, so the count is never realigned by ``s_axis_tlast``.
The bit reads 1 in every STATUS read sampled 8 or more axi_clk cycles after the
handshake of that beat, until you clear it.

Output stream
=============

Each tile with ACTIVE_S = A produces H rows of 128 − 8·A beats, columns 4·A to
127 − 4·A in order, with ``m_axis_tlast`` high on column 127 − 4·A. Tiles leave
in the order of their START writes.

.. list-table::
   :header-rows: 1

   * - Bits of ``m_axis_tdata``
     - Contents
   * - [31:16]
     - p(n+A−1) of the point, the output of step A−1 (the input p(n) when A = 1)
   * - [15:0]
     - p(n+A), the output of step A

Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and
``m_axis_tlast`` stable, until the beat is accepted. Only a core reset can
withdraw a beat (section Resets). ``m_axis_tlast`` is 0 while
``m_axis_tvalid`` is low, and ``m_axis_tdata`` is not specified then.

The cascade latency, the throughput and the way the testbench measures it are
given in the specification, section Latency and throughput.

Registers
=========

The register port uses 8-bit byte addresses and 32-bit data. Bits [1:0] of the
address are ignored, so each register occupies one word.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 22 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5753_4500 + STAGES
     - [31:0] identifier (0x5753_4503 for STAGES = 3)
   * - 0x04
     - CTRL
     - WO, reads 0
     -
     - [0] START, write 1. [1] JOIN, written with START
   * - 0x08
     - STATUS
     - RO and W1C
     - sticky bits 0
     - see below
   * - 0x0C
     - TILE_HEIGHT
     - RW
     - 1
     - [15:0] rows per tile
   * - 0x10
     - ACTIVE_S
     - RW
     - STAGES
     - [2:0] stages used by a tile
   * - 0x14, 0x18, 0x1C, 0x20, 0x24
     - COEF0 to COEF4
     - RW
     - 0
     - [15:0] coef_d (signed), [19:16] shift_d

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 22 16 50

   * - Bits
     - Field
     - Access
     - Meaning
   * - [0]
     - BUSY
     - RO
     - at least one command held
   * - [1]
     - QUEUED
     - RO
     - two commands held
   * - [2]
     - CORE_RESET
     - RO
     - the AXI side sees the core in reset
   * - [8]
     - START_REJECTED
     - W1C, sticky
     - a START was refused
   * - [9]
     - TLAST_ERROR
     - W1C, sticky
     - an input beat had a wrong ``s_axis_tlast``
   * - [10 + s − 1]
     - SATURATED_s
     - W1C, sticky
     - release 1.2: stage s (1 to ``STAGES``, so bits [12:10] at ``STAGES`` =
       3) clipped an update of a point in its valid range; reads 0 in
       releases 1.0 and 1.1
   * - [31:16]
     - TILES_DONE
     - RO
     - tiles whose last beat has left ``m_axis`` since the core reset, modulo 2^16

Stage s sets SATURATED_s when sat16 clips its update of a point in rows 0 to
H−1 and columns 4·s to 127 − 4·s of a tile whose ACTIVE_S is s or more, either
way (specification, section Saturation flags). A halo column, a row outside
the tile and a stage above ACTIVE_S never set it. Let e be the core_clk edge at
which stage s's cycle-10 register takes the clipped point, and c the later edge
at which its output register takes it (c = e+1 without a stall). The bit is set
at the first axi_clk edge after e, so it reads 1 in every STATUS read sampled at
an axi_clk edge three or more core_clk cycles after e, and thus two or more
after c, until a W1C write clears it. A clear that takes effect after the bit
is set clears it, even while the point waits between e and c. For the last
active stage, whose output register feeds ``m_axis``, the rule includes every
STATUS read sampled at or after the edge at which the point's beat is taken
from ``m_axis``. For every stage, a STATUS read that counts the point's tile in
TILES_DONE shows the bit. A W1C clear needs ``wstrb[1]``, and an event at the
edge of the clear wins.

Unused bits read 0 and ignore writes. Addresses 0x28 to 0xFC are unmapped.
Reads from them return 0 with OKAY, and writes to them are ignored with OKAY.
Writes to ID and to the read-only STATUS fields are ignored.

``s_axil_wstrb`` selects bytes in every writable register, and a byte whose
strobe is 0 is left unchanged. A START needs ``wstrb[0]``, and a W1C clear
needs ``wstrb[1]``. A CTRL write without ``wstrb[0]`` or with ``wdata[0]`` = 0
does nothing and gets OKAY, whatever its JOIN bit.

Register port timing
--------------------

The write address and write data channels are accepted independently.
``s_axil_awready`` is high when no address is waiting for its data and no
response is pending, and ``s_axil_wready`` likewise for data. The write takes
effect at edge n, the edge that completes the later of the two handshakes (or
both). ``s_axil_bvalid`` is high from edge n until the B handshake at edge m,
and ``s_axil_awready`` and ``s_axil_wready`` stay low until edge m and are high
from edge m. With ``s_axil_bready`` held high, m = n+1 and the next write can
take effect at edge n+2.

A read samples the register at edge n, the edge that completes the AR
handshake. ``s_axil_rvalid`` and ``s_axil_rdata`` are high and stable from
edge n until the R handshake at edge m, and ``s_axil_arready`` is low until
edge m and high from edge m. Reads and writes are independent channels.

Commands
========

START is a write to CTRL with ``wstrb[0]`` = 1 and ``wdata[0]`` = 1. It is
taken, with OKAY, when all of these hold at its write edge:

* A STATUS read sampled at that edge would return CORE_RESET = 0 and
  QUEUED = 0.
* TILE_HEIGHT is not 0.
* ACTIVE_S lies from 1 to STAGES.

Otherwise it is refused with SLVERR and START_REJECTED is set. A taken START
creates a command that captures TILE_HEIGHT, ACTIVE_S, COEF0 to COEF4 and the
JOIN bit of the write as they are at the write edge. The command carries these
settings to the end, so any register write after the START affects only later
commands.

The core holds at most two commands, one running and one queued. BUSY and
QUEUED are the AXI side's view of the held count. The view is the core's count
registered into axi_clk, plus a START taken at the previous axi_clk edge, so
it may lag the core by one axi_clk cycle but never shows fewer commands than
the core holds. A START answered with OKAY therefore counts at once, even
before it has reached the core. With one command running and one queued, or
with one held and one on its way, a further START is refused with SLVERR, sets
START_REJECTED and leaves both commands unchanged.

A running tile stops being held when it retires after its last beat has left
``m_axis``, or when the queued command follows it without a drain. A command
follows only if it is already queued in the cycle in which the pipeline takes
the running tile's last input point, its settings equal the running tile's and
its START was written with JOIN = 1. In every other case the engine drains the
running tile first (specification, section Tiles and runs). JOIN has no effect
on a command that starts from idle or after a drain.

A drained tile retires, and TILES_DONE counts any tile, at the core_clk edge
after the tile's last beat is taken from ``m_axis``, so a STATUS read with
BUSY = 0 includes every finished tile. At a follow, the core's count falls at
the edge that ends the cycle in which the pipeline takes the running tile's
last input point. A STATUS read and a START see either change from the second
axi_clk edge after that edge.

JOIN = 1 states that the tile's input does not wait for the previous tile's
output. To run tiles back to back without a drain, write every START after the
first of a run with JOIN = 1 and before the running tile's last input point is
taken. The sustained throughput of the specification is reached this way.
Because only two commands are held, the START after that one is taken only
once the queued command has become the running one.

If you send tile B only after reading tile A's output, because B's input
depends on it, write B's START with JOIN = 0. You then receive A's complete
output without offering any beat of B. With JOIN = 1 in that case, the end of
A's output stays in the pipeline until B's input pushes it out, and the host
and the engine wait for each other.

Resets
======

Each reset port is registered once at its port, and the rest of the domain uses
the registered copy as a synchronous reset. The domain's ready and valid
outputs also see the pin itself through one gate. You can assert either reset
alone or both together. Let F be the first edge of the domain's clock that
samples its reset low and E the last one. The domain's ready and valid outputs
go low as soon as the pin falls, in the cycle that ends at edge F, and stay
low up to edge E+2. The readies of an idle AXI4-Lite channel
(``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``) are high from edge
E+2, so a request that you offer in the first cycle after the reset is taken at
edge E+3. ``s_axis_tready`` stays low after a core reset until the core has
taken a START (section Input stream).

No transfer completes at edge F. A beat or request that you offer in the cycle
that ends at F is not taken, and you must offer it again after the reset. A
core reset also drops ``m_axis_tvalid`` in that cycle, and the beat is lost
with the rest of the output FIFO even though it was not accepted.

Hold ``core_rst_n`` low for at least 8 core_clk cycles. A shorter pulse may be
missed by the AXI side, and the outcome of a START near it is then not
specified. ``axi_rst_n`` has no minimum, and one axi_clk cycle is enough.

The specification, section Resets, lists what each reset clears and keeps. At
the register port a core reset shows as follows, with F and E the first and
last core_clk edges that sample ``core_rst_n`` low and w the axi_clk edge at
which the START takes effect.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - START edge w
     - Outcome
   * - up to F+2
     - decided by the rules of section Commands, and a taken START is aborted
       by the reset with the other held commands
   * - F+3 to F+5
     - either taken with OKAY and aborted, or refused with SLVERR. It never runs.
   * - F+6 to E+3
     - refused with SLVERR, START_REJECTED set
   * - E+4, E+5
     - either refused with SLVERR, or taken with OKAY and run
   * - from E+6
     - decided by the rules of section Commands

CORE_RESET reads 0 in every STATUS read sampled up to edge F+3, 1 from edge
F+5 to edge E+3, and 0 from edge E+6. A read that shows CORE_RESET = 1 also
shows BUSY = 0, QUEUED = 0 and TILES_DONE = 0, and TILES_DONE stays 0 until a
tile finishes after the reset.

Corner cases
============

The table collects the outcome of requests that meet and of other corner
cases.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two writes
     - never meet, because a write channel takes no new request until the
       previous response has been accepted
   * - read and write of one register at one edge
     - the read returns the value before the write
   * - W1C clear and a new sticky event at one edge
     - the event wins and the bit stays 1
   * - refused START and a clear of START_REJECTED
     - never meet, because both are writes
   * - START while QUEUED reads 1
     - refused with SLVERR, START_REJECTED set, the held commands unchanged
   * - START while the core retires a tile
     - decided on the lagging view, so a START can be refused up to one
       axi_clk cycle after the core has room again. Read STATUS and retry.
   * - START during a core reset, or in the first cycle after it
     - see section Resets. A START in the first axi_clk cycle after
       ``core_rst_n`` rises takes effect at E+1 or E+2 and is refused.
   * - register writes between START and the start of its tile
     - do not change that tile, only later commands
   * - AXI reset with commands held
     - both commands complete with their captured settings, and TILES_DONE,
       BUSY and QUEUED keep following the core after the reset. The register
       file and the sticky bits return to their reset values.
   * - AXI reset during a write or read
     - a request with only one of its handshakes done is dropped, and a
       pending response is not given. A START already taken runs.
   * - tlast error during an AXI reset
     - not recorded, up to and including the first axi_clk edge after E
   * - core reset with commands held
     - both commands are aborted, both FIFOs are emptied and the beats in
       them are lost, the beat credit returns to 0, ``m_axis_tvalid`` drops
       even if the beat was not accepted, and TILES_DONE returns to 0. The
       register file and the sticky bits are unchanged. Restart the input
       stream at row 0, column 0 of the next tile you START.
   * - input beats before a START
     - not taken. ``s_axis_tready`` stays low until the core holds a command
       with credit left, and the beats wait at the source.
   * - input beats beyond the last held command
     - not taken until the core has created the next command
   * - START with JOIN = 1 to an idle core, or queued behind a tile that drains
     - taken as usual. JOIN has no effect on that command.
   * - input beat with a wrong ``s_axis_tlast``
     - TLAST_ERROR is set and the beat is used at its counted position
   * - update clipped by sat16 (release 1.2)
     - SATURATED_s of each stage s that clipped it is set, if the point lies
       in the stage's valid range; the output carries the clipped value
   * - saturation during an AXI reset
     - not recorded, up to and including the first axi_clk edge after E
   * - saturation at the first core_clk edge F that samples ``core_rst_n``
       low
     - recorded only if F+1 is an axi_clk edge. Earlier events are recorded,
       and the sticky bits already set are kept
