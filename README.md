# wse_engine

`wse_engine` is the 2D acoustic wave-stencil time-step cascade engine of the seismic imaging accelerator, hardened as
one flat ASAP7 macro at 1.2 GHz. A tile 128 columns wide streams in row by row, one point per cycle, and passes
through three chained stages. Each stage keeps eight rows in a pair of 64x256 SRAMs, applies the eighth-order cross
stencil and computes p(n+1) = 2p(n) - p(n-1) + k·L(p(n)) in fixed point, so one pass advances the wavefield by up
to three time steps at constant memory bandwidth. Settings and tile commands arrive over AXI4-Lite.

![placed wse_engine](runs/placed.png)

The picture is the placed design of run 02e (three stage columns, west to east, each with its SRAM stack at the
north edge). `runs/routed.png` shows the routed run 06, whose fill covers the core.

## Status

The block is **not signed off**. The RTL is frozen at commit 23c6207: from there on, an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The die outline at RTL freeze is
241.488 x 152.550 um (die_area_um2 = 36839.0), core 237.168 x 148.230 um, the same in runs 06 and 07.

Closed: the specification, the RTL at full size (STAGES = 3, six SRAMs), the self-checking testbench with its
throughput figure, the cases of the second plan reading (DR-18 to DR-23), the constraints of both modes, and the
flow from synthesis through scan insertion, clock tree, routing with no violation, an ECO stage and GDS (run 06
and its ECO, run 06e). The sign-off
command's function checks (lock, design, bench, coverage, mutants, faults) pass on the committed RTL.

Open: the best routed database is run 06 with its ECO (run 06e, `FLOW_VARIANT=base_eco`, RTL 47ff172). Its
`signoff run` meets setup and hold in both modes at every corner and passes 24 checks; clock-pin slew, the IR drop
of both rails, the match with the frozen RTL and the record of figures stay open, each in `signoff/pending` with
its figure and cause. The frozen RTL has not been routed yet. A clock tree with a buffered subtree under every gate
(run 08) stopped in hold repair at the buffer limit, so the flow keeps the tree of run 06. The section Full pass
below gives every check.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained updates per cycle (bench) | >= 2.4375 | 2.4375 | `signoff run --only bench`, 23c6207 |
| cascade latency, ACTIVE_S = 1, 2, 3 | 532·A + 3 cycles | 535, 1067, 1599 | bench test `active_s`, 23c6207 |
| arithmetic latency per stage | 11 enabled cycles in every stage | 11 at stage positions 0 to 3 | `tests/stage`, f7ed101 |
| coverage, lines and branches | >= 90% | 348/348, 157/157 | `signoff run --only coverage`, 769dcb5 |
| mutants caught | >= 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff run --only mutants`, 769dcb5 |
| cells (STAGES = 3) | about 51,000, at most 102,000 | 56,586 after synthesis | run 07, 23c6207 |
| starting utilisation, outline | 54%, 1.6:1 | 54.1%, 1.600 | run 07, 23c6207 |
| global route overflow | 0 | 0 | run 06, 47ff172 RTL |
| clock insertion core_clk, axi_clk (SS, extracted) | 350 ps, 420 ps | 300.8 ps, 316.5 ps | run 06 routed, `make clocks` |
| clock skew, crossing skew (SS, extracted) | 80 ps, 80 ps | 76.1 ps, 68.2 ps | run 06 routed, `make clocks` |
| clock-pin slew at TT (sign-off) | 60 ps | 192.2 ps (FAIL, 6,778 of 13,907 pins) | run 06e, `signoff run` |
| setup, every mode and corner (sign-off) | >= 0 | +1.4 ps (run 06: -54.5 ps on the row-count path, fixed in RTL by 23c6207) | run 06e, `signoff run` |
| hold, every mode and corner (sign-off) | >= 0 | +5.3 ps (run 06: -28.1 ps on scan_in paths) | run 06e, `signoff run` |
| detailed route, antennas | 0 | 0 violations, 0 antenna violations | run 06 |
| static IR drop VDD, VSS | 3% | 5.31%, 10.11% (FAIL) | run 06e, `signoff run` |
| power on the bench workload (TT) | | 86.8 mW, 41.6 mW of it in the SRAMs (estimate) | run 06e, `signoff run` |
| enable and shadow fanout | <= 48 sinks | 25 | run 06 routed, `make fanout` |
| SLVT share | <= 32% of cells | 5.42% | run 06 routed, `make vt` |
| scan shift through all 8 chains | every bit | 13,907 flops, 0 wrong | run 06 `5_1_grt`, `make scan-shift` |

## Full pass

`signoff run signoff/wse_engine.toml` ran with every check in both modes (func, shift) and at SS, TT and FF, first
on run 06 (RTL 47ff172, flow 56525f9, routed with no violation), then on its ECO (run 06e, `make eco`). Excerpts
of both are in `runs/06_signoff.txt` and `runs/06e_signoff.txt`, and the record in `runs/06_full_pass.rst`.

| check | run 06 | run 06e (the best database) |
|---|---|---|
| lock, design, bench, coverage, mutants, faults, goals | pass (bench 2.4375 updates per cycle) | pass |
| gatesim, size, equiv, crossings, structure | pass, but structure failed on unlisted tied and unread ports | pass (ports listed under `[[allow]]`) |
| placement, macros, grid, routing, lvs, drc, parasitics, corners | pass (DRC on 80 of 400 windows; no LVS deck for ASAP7, the metal was traced) | pass |
| power, sdc, constrained, exceptions | pass (86.8 mW at TT on the workload) | pass |
| slack | setup -54.5 ps (row count), hold -28.1 ps (scan_in paths) | pass: setup +1.4 ps, hold +5.3 ps |
| electrical | scan_in[6] without a port buffer | pass |
| clocks | clock-pin slew 192.2 ps at TT against 60 ps | open, as run 06 |
| ir | VDD 5.31%, VSS 10.11% against 3% | open, as run 06 |
| rtl | 165 registers differ: the layout is of 47ff172, the RTL now of 23c6207 | open, as run 06 |
| record | no figures recorded yet | open |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command; only its SIGNOFF PASS signs the block
off), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `xvfb-run` and ImageMagick for the layout
picture. `.ci/run` installs pytest and xvfb.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command of CI: unit tests, the sign-off function checks, the own checks' failure demonstrations, and the flow through global placement with its gate, the early sign-off run and the floorplan check |
| `make test` | the reference-model, SRAM-model and stage tests |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, results in `build/flow/results/asap7/wse_engine/base` |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/views` |
| `make eco` | timing repair on the routed database, rerouted, in `FLOW_VARIANT=base_eco` |
| `make signoff` | a clean rebuild to GDS, the ECO and the views, then `signoff run` on the ECO result and the project's own checks |
| `make check-floorplan`, `make fanout`, `make vt`, `make utilisation`, `make xprop`, `make scan-shift` | the project's own checks on the latest database |
| `signoff run signoff/wse_engine.toml` | the full sign-off run |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the SRAM macro and the clock-gate cell for the project's own simulations |
| `tb/` | the self-checking top-level testbench and its model |
| `model/` | the bit-exact Python reference model |
| `tests/` | model, SRAM-model and stage tests, the golden case (`tests/cases`, generated by `tests/gen_cases.py`), fault patches |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan and clock hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | the specification, the interface document and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
