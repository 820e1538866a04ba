# wse_engine

`wse_engine` is the 2D acoustic wave-stencil time-step cascade engine of the seismic imaging accelerator, hardened as
one flat ASAP7 macro at 1.2 GHz. A tile 128 columns wide streams in row by row, one point per cycle, and passes
through three chained stages. Each stage keeps eight rows in a pair of 64x256 SRAMs, applies the eighth-order cross
stencil and computes p(n+1) = 2p(n) - p(n-1) + k·L(p(n)) in fixed point, so one pass advances the wavefield by up
to three time steps at constant memory bandwidth. Settings and tile commands arrive over AXI4-Lite.

![wse_engine, routed](runs/23_routed.png)

The picture is run 23 (release 1.1.1) after its ECO passes, with fill hidden: the routing and the power straps on M5
to M7 over the three stage columns, west to east, each with its pair of SRAMs at the north edge (`make
picture-routed`). M8 and M9 are left out, because their straps cover more than half of the die. The core_clk tree by
level (`make picture-tree`) is `runs/23_tree.png`, with its legend in `runs/23_tree.txt`.

## Status

Release 1.1.1 is the frozen RTL (23c6207) laid out on the outline fixed at RTL freeze, at most 241.488 x 152.550 um
and 36,839 um2: its die is **241.488 x 150.930 um** (1.6000:1, 36,448 um2), core 237.168 x 146.610 um at 54.6%
starting utilisation, 543 rows. It is **signed off** by run 23 (`runs/23_signoff.rst`), one `make signoff` of a clean
checkout of 1b77878 in one invocation: its sign-off run gave **SIGNOFF PASS, 30 passed** (lock not applicable in the
clone; frozen, antenna and levels not applicable) and every own check passed. `signoff run signoff/wse_engine.toml --release`
at the same commit on the same build gave **SIGNOFF PASS, 31 passed** (frozen, antenna and levels not
applicable). Tag v1.1.1 is on 1b77878. The figures in this README are of run 23 unless a row says otherwise.

Since 1b77878 no file that the flow reads has changed. ed0aa96 adds the register storage test (`tests/regs`, run
24's record `runs/24_register_test.rst`): every bit of every writable register written at 1 and at 0, single bytes
and random strobes, each write read back at `s_axil_rdata`. It runs in `make test` and as an extra bench of the
sign-off run, and the sign-off fault `height_write_bit7` (TILE_HEIGHT bit 7 lost on a write) must make it fail;
the locked top-level bench does not catch that fault. At ed0aa96 the sign-off function checks (lock, design,
bench, coverage, mutants, faults) passed and CI passed. The full sign-off was **not** repeated at ed0aa96: run
24, a `make signoff` of it, was stopped after 60 minutes: its tree step had passed 32 minutes against 11.0 in run
23, so on this machine the recipe would not have ended within the session. Gatesim with the new bench on the
netlists, and every check that needs a build, have not run at ed0aa96.

Releases 1.0 (tag v1.0, 1ac2ef3) and 1.1 (tag v1.1, 764a50b) passed sign-off under limits that held the outline by
its area alone. Their die, 242.352 x 151.470 um, is 0.864 um wider than the frozen outline, so it does not fit the
top level's engine slot (read from their LEF; no sign-off run under the present limits). Release 1.1.1 replaces them.

Release 1.2 (one sticky saturation flag per stage in STATUS bits 12:10, specification section Saturation flags) is
**deferred and not signed off**. It is an ECO on release 1.1's routed database, which this layout no longer uses. Its
patches, scripts and configuration stay in the tree (`eco/sat_status/`, `signoff/wse_engine_sat.toml`), outside
`make signoff` and CI; they run at commit b2f8f0e, whose README defines `make eco-sat-src`, `make sat-function`,
`make eco-sat` and the other `eco-sat-*` targets. Its last build (run 21) ended SIGNOFF FAIL, 18 passed
(`runs/21_release12_build.rst`). The two `wse_engine_sat` rows of `signoff/pending` stay, since no release 1.2 views
or figures exist.

Open after release 1.1.1 (limits of what was checked, not misses): every figure that passes through an SRAM pin rests
on its typical-only timing view (integration notes, section Estimates); the sign-off DRC runs its deck on 80 of the
die's 400 windows, so a router fault outside them is not seen (the five clock gates that the ECO moves off V1 corners
were checked besides on clips with the flow's deck, `scripts/drc_clip.py`); the power activity leaves out glitch
power; the gates and leaves of `u_regs` are never balanced and the axi_clk root delay is centred on placement
parasitics (`runs/20_release11_findings.rst`, on release 1.1); the ECO's clock-leaf split threshold (56 ps at SS)
rests on the SS/TT slew ratio of these pins measured on this layout. The detailed route needs up to 27 GB, so only
one runs at a time on a 47 GB machine.

The table gives release 1.1.1 (run 23) beside release 1.1 (run 19, the clean `make signoff` of 764a50b, on the wider
die). Rows that depend on the RTL only are the same for both.

| target | limit | release 1.1.1, run 23 | release 1.1, run 19 | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed (inside `make signoff`); SIGNOFF PASS, 31 passed (release run at 1b77878) | SIGNOFF PASS, 31 passed (release run, under the limits of that time) | sign-off run |
| die | inside the frozen outline, 241.488 x 152.550 um and 36,839 um2 (goals `die_width_um`, `die_height_um`, `die_area_um2`) | 241.488 x 150.930 um, 36,448 um2 | 242.352 x 151.470 um, 36,709 um2: 0.864 um too wide | sign-off run (goals), `make check-floorplan` |
| starting utilisation, ratio | 54%, 1.6:1 | 54.6% (543 rows), 1.6000 | 54.2% (545 rows), 1.6000 | floorplan; `make check-floorplan` |
| power on the bench workload, TT | at most 90.0 mW (goal of release 1.1) | 88.63 mW, 41.6 mW of it in the SRAMs (estimate) | 88.13 mW | sign-off run |
| sustained updates per cycle (bench) | >= 2.4375 | 2.4375 | 2.4375 | sign-off run |
| cascade latency, ACTIVE_S = 1 to 4 | 532·A + 3 cycles | RTL unchanged: 535, 1067, 1599, 2131 at STAGES = 2, 3 and 4 | the same | `make latency-table`, 62040d5 and 9947d96 |
| arithmetic latency per stage | 11 enabled cycles in every stage | 11 at stage positions 0 to 3 (RTL unchanged) | the same | `tests/stage`, f7ed101 |
| coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | sign-off run |
| mutants caught | >= 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | sign-off run |
| cells (STAGES = 3) | about 51,000, at most 1.5 times the plan | 56,580 synthesised, 63,422 placed | 56,580, 62,963 | sign-off run |
| enable, coefficient and shift copy fanout | at most 48 sinks, scan input included | 25 on a coefficient shadow, 21 on a shift shadow, 20 on an enable copy; no flop over 48 | 25, 21, 20; no flop over 48 | `make fanout` |
| SLVT share of the standard cells | at most 32% | 6.14% (3,896 of 63,422) | 6.14% | `make vt` |
| pin sides | `s_axis_*` west, `m_axis_*` east below the third SRAM stack, `s_axil_*` south in the middle third, clocks, resets and scan south | 205 signal ports, 0 misplaced | the same | `make check-floorplan` |
| core_clk entry | south edge, first pin from the south-west corner, `core_rst_n` beside it | core_clk first, core_rst_n next | the same | `make check-floorplan`; `views/wse_engine.lef` |
| signal and supply layers | signals on M2 to M7, supplies on M8 and M9 | no net above M7; VDD and VSS pins on M8 and M9 | the same | sign-off run (routing), `make check-floorplan` |
| setup slack, SS / TT / FF (func) | >= 0 | +25.7 / +98.4 / +135.2 ps (register paths at SS +25.7) | +34.1 / +103.2 / +131.7 ps | sign-off run |
| hold slack, worst over modes and corners | >= 0 | +10.0 ps (FF) | +8.7 ps (FF) | sign-off run |
| port budgets outside the block, `s_axis_*` / `m_axis_*` / `s_axil_*` | 375 / 330 / 830 ps, in and out | applied in both modes at SS, TT and FF (sign-off items sdc and slack) | the same | sign-off run |
| core_clk insertion, skew at SS | 350 ps, 80 ps | 319.5 ps, 59.3 ps | 321.1 ps, 63.0 ps | `make clocks` |
| axi_clk insertion, skew at SS | 420 ps, 80 ps | 344.4 ps, 50.2 ps | 342.3 ps, 49.2 ps | `make clocks` |
| crossing skew at SS | 80 ps | 58.1 ps | 65.3 ps | `make clocks` |
| register clock-pin slew, TT | 60 ps | 53.7 ps | 57.5 ps | sign-off run |
| static IR drop VDD, VSS | 3% | 1.44%, 1.56% | 1.52%, 2.02% | sign-off run |
| detailed route | 0 violations | 0 (7 passes, 41.0 min on 8 threads); ECO passes: first 4 passes (493, 43, 27, 0), second 4 passes (26, 15, 15, 0) | 0 (7 passes, 45.8 min; ECO 4 passes) | flow logs |
| DRC, LVS | 0 | 0 on the 80 windows of the sign-off run, pass; no V1.S.2 at the five gates the ECO moved (`scripts/drc_clip.py`, 6 um clips) | 0, pass | sign-off run |
| `make signoff` | for information | 163.5 min on 8 threads (flow to GDS 77.0, first ECO pass 32.2, second 34.8, views 2.9, sign-off run 11.2, own checks 5.4) | 139.2 min | `make stage-times`, `runs/23_signoff.rst` |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 min | 1,329 s (22 min, over the aim), passed (ed0aa96, with the register storage test, on the machine where run 24's tree step took over 2.9 times run 23's); 577 s at eed3d5b | 700 s at 764a50b | `.ci/run` |

Earlier runs are in `runs/`: the first full pass on RTL 47ff172 in `runs/06_full_pass.rst`, the power grid in
`runs/09_power_grid.rst`, the hold classes in `runs/10_hold_volume.rst`, run 12's slow detailed route in
`runs/12_release.rst`, the scan window in `runs/13_scan_order.rst`, release 1.0's build in `runs/14_release.rst`
and power split in `runs/14_power_split.rst`, release 1.1's trial tree in `runs/15_clock_power.rst`, release 1.1's
first build and its ECO in `runs/16_release11_build.rst`, release 1.1's build and release run in
`runs/19_release.rst`, release 1.2's ECO trials and build in `runs/20_sat_eco.rst` and
`runs/21_release12_build.rst`, release 1.1.1's first builds on the frozen outline in `runs/22_outline.rst`,
its sign-off build in `runs/23_signoff.rst`, and the register storage test in `runs/24_register_test.rst`.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command; only its SIGNOFF PASS signs the block
off), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `xvfb-run` and ImageMagick for the layout
picture. `.ci/run` installs pytest and xvfb.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command of CI: unit tests, the sign-off function checks, the own checks' failure demonstrations, and the flow through global placement with its gate, the early sign-off run and the floorplan check |
| `make test` | the reference-model, SRAM-model, stage and register storage tests |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, results in `build/flow/results/asap7/wse_engine/base` |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/views` |
| `make eco` | on the extracted routed database: the split of clock leaves over the slew limit (`flow/eco_leaf_split.tcl`), slew, hold and setup repair, the V1-corner moves (`flow/eco_v1_corner.tcl`), rerouted, in `FLOW_VARIANT=base_eco` |
| `make signoff` | a clean rebuild to GDS, two ECO passes (the second on the first one's extraction) and the views, then `signoff run` on the ECO result and the project's own checks, with the start of each step in `build/flow/stage_times.txt` |
| `make resume-signoff` | the same steps without the clean, from the last stage that is up to date |
| `make stage-times` | the time of each flow step from its log and of each `make signoff` step from its stamps |
| `make power-split` | the sign-off run's per-instance power split into groups (clock tree by level, gates, registers, SRAMs, leakage by Vt) |
| `make latency-table` | the cascade latency at every ACTIVE_S with STAGES = 2, 3 and 4 on the RTL (about four minutes, not in CI) |
| `make picture-routed` | the routed layout picture without fill (cells, SRAMs, routing and straps on M5 to M7) |
| `make picture-tree` | the core_clk tree picture, its buffers, inverters and gates coloured by level (`runs/23_tree.png` for release 1.1.1) |
| `make check-floorplan-outline-fails` | the floorplan check on a copy of the placed design with release 1.1's wider die: the ratio must pass and the outline fail (part of `make ci`) |
| `make check-floorplan`, `make fanout`, `make vt`, `make utilisation`, `make xprop`, `make scan-shift` | the project's own checks on the latest database |
| `signoff run signoff/wse_engine.toml` | the full sign-off run |

Release 1.2's targets (`make eco-sat-src`, `sat-function`, `eco-sat-synth`, `eco-sat`, `eco-sat-views`,
`eco-sat-picture`, `eco-sat-drc-draws`, `eco-sat-drc-coverage`) are not defined here: `eco/sat_status/sat.mk` and
`release.mk` are no longer included, and they run at commit b2f8f0e on release 1.1's database.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the SRAM macro and the clock-gate cell for the project's own simulations |
| `tb/` | the self-checking top-level testbench and its model |
| `model/` | the bit-exact Python reference model |
| `tests/` | model, SRAM-model and stage tests, the register storage bench (`tests/regs`, also an extra bench of the sign-off run), the golden case (`tests/cases`, generated by `tests/gen_cases.py`), fault patches |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | flow settings and the floorplan, pin, power-grid, scan and clock hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration of the block (`wse_engine.toml`), release 1.2's deferred one (`wse_engine_sat.toml`), the specification's locked limits and the pending rows |
| `eco/` | release 1.2's deferred patches, ECO scripts and fault patches (`eco/sat_status/`, run at b2f8f0e), and the review scripts of a routed database (`eco/review/`) |
| `doc/` | the specification, the interface document, the integration notes and the design review |
| `views/` | the committed hand-off views (LEF, Liberty at SS and FF), equal to the ones `make views` wrote in run 23 (release 1.1.1; sign-off check `rebuilt`) |
| `runs/` | the table of runs and a record of each run that decided something |
