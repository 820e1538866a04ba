# wse_engine

`wse_engine` is the 2D acoustic wave-stencil time-step cascade engine of the seismic imaging accelerator, hardened as
one flat ASAP7 macro at 1.2 GHz. A tile 128 columns wide streams in row by row, one point per cycle, and passes
through three chained stages. Each stage keeps eight rows in a pair of 64x256 SRAMs, applies the eighth-order cross
stencil and computes p(n+1) = 2p(n) - p(n-1) + k·L(p(n)) in fixed point, so one pass advances the wavefield by up
to three time steps at constant memory bandwidth. Settings and tile commands arrive over AXI4-Lite.

![wse_engine after its clock tree](runs/12_cts.png)

The picture is run 12 after its clock-tree step, on the 1.6:1 outline: three stage columns, west to east, each with
its pair of SRAMs at the north edge and their pins on the west side. No routed picture of the frozen RTL exists
yet (`make picture-routed` draws one from a routed database).

## Status

The block is **not signed off**, and release 1.0 has not been made. The RTL is frozen at commit 23c6207: from there
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit. The die is
242.352 x 151.470 um (1.6000:1, 36,709 um2 against the frozen 36,839 um2), core 238.032 x 147.150 um at 54.3%.

Closed since run 06: the outline at 1.6:1 within the frozen area, and the latency table at STAGES 2, 3 and 4. Done,
but judged only at the tree step, at global route or on the placed database, since no routed database of the frozen
RTL exists yet:

- hold repair volume: the hold endpoints counted by class, the scan chains stitched again by clock driver after the
  tree with all 212 axi_clk flops behind lockup latches, and hold repair with delay cells (run 12: 1,255 cells in
  the tree step and 1,145 buffers at global route, against 13,407 in run 06);
- a buffered subtree under every clock gate, and the SRAM clocks within their window (-18.6 to +4.7 ps);
- the power grid derived from the current (2.47% and 2.64% on the placed database, run 09b);
- the hand-off views and their checks (tried on placed databases only);
- a clock-net split in the ECO for clock pins with slow edges (5fcd732), tried on the tree database of run 12 only.

Open: a routed database of the frozen RTL and its sign-off run, and with them the clock-pin slew, the IR drop of
both rails and the match with the frozen RTL, each of which was open after run 06; the record of figures
(`signoff/pending`); the committed views and the release. No sign-off run has judged the frozen RTL, so the verdict
of run 06e (SIGNOFF FAIL, 24 checks passed) on RTL 47ff172 is still the latest.

Run 12 (`runs/12_release.rst`) is `make signoff` in a clean checkout of ac1966b, continued with
`make resume-signoff`. It had no overflow and setup +0.26 ps at global route, but its detailed route was slow: the
0th iteration took 74 minutes and left 21,243 violations, the 1st took 120 minutes and left 2,546. In the 2nd
(1,785 at 70%) the kernel killed the router for want of memory, because the detailed route of a trial (run 13) ran
beside it and the two needed more than the machine's 47 GB. Run 12 therefore has no routed database. Run 11 (M5
straps at 2.7 um) routed no faster, so the grid is not the main cause.

The scan stitch after the tree adds about 55,000 um to the nets into SI. A window of 10 ps on the clock arrival when
choosing the next driver (`SCAN_ARRIVAL_BIN`) takes 60,000 um off the design's HPWL at the tree step, and on run
12's placement it gave 11% less global-route wire (480,989 against 541,317 um), setup +0.49 ps and as many hold
cells in all (run 13, `runs/13_scan_order.rst`). The flow uses it from 51c45bb on. Its detailed route was no faster
in the first half of the 0th iteration, so the cause of the slow route is still open. The tree builder also gives a
double-spacing rule to the root of every gated subtree (910 nets in run 12, besides the 8 nets of the two main
trees), and 85fcb58 takes it off them. Run 14, a clean `make signoff` of 85fcb58 with both changes (its checkout
brought to 50fbf47, a comment only, before the tree step), was started at the end of this work; its tree step
matched the trial, and its global route was running.

The first full pass (run 06, RTL 47ff172, with its ECO) and its sign-off run are recorded in
`runs/06_full_pass.rst`, the hold classes in `runs/10_hold_volume.rst` and the power grid in
`runs/09_power_grid.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained updates per cycle (bench) | >= 2.4375 | 2.4375 | `signoff run --only bench`, 23c6207 |
| cascade latency, ACTIVE_S = 1 to 4 | 532·A + 3 cycles | 535, 1067, 1599, 2131 at STAGES = 2, 3 and 4 | `make latency-table`, 62040d5 and 9947d96 |
| arithmetic latency per stage | 11 enabled cycles in every stage | 11 at stage positions 0 to 3 | `tests/stage`, f7ed101 |
| coverage, lines and branches | >= 90% | 348/348, 157/157 | `signoff run --only coverage`, 769dcb5 |
| mutants caught | >= 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff run --only mutants`, 769dcb5 |
| cells (STAGES = 3) | about 51,000, at most 102,000 | 55,471 after placement resizing | run 11, 23f29b0 |
| starting utilisation, outline | 54%, 1.6:1 die, <= 36,839 um2 | 54.3%, 1.6000, 36,709 um2 | run 11, 23f29b0, `make check-floorplan` |
| hold cells inserted | about 3,200 (two per SRAM input) | 1,255 delay cells (tree step) and 1,145 buffers (global route) | run 12, ac1966b |
| SRAM clock against its stage's registers | -20 to +5 ps | -18.6 to +4.7 ps (placement parasitics) | run 12 tree step, ac1966b |
| core_clk sinks after sizing | skew <= 80 ps | 302.2 to 374.9 ps (placement parasitics) | run 12 tree step, ac1966b |
| global route overflow, setup, hold | 0, >= 0, >= 0 | 0, +0.26 ps, worst hold path +12.0 ps | run 12 global route, ac1966b |
| static IR drop VDD, VSS (placed, analyze_power_grid) | 3% | 2.47%, 2.64% with M5 at 5.4 um (1.97%, 2.16% at 2.7 um) | runs 09b and 09, ac1966b and 12da2b8 |
| detailed route | 0 violations | 21,243 after the 0th iteration, 2,546 after the 1st, stopped out of memory in the 2nd | run 12, ac1966b |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 min | 1,280 s, passed (run 12's detailed route beside it) | 5fcd732 |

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
| `make resume-signoff` | the same steps without the clean, from the last stage that is up to date |
| `make latency-table` | the cascade latency at every ACTIVE_S with STAGES = 2, 3 and 4 on the RTL (about four minutes, not in CI) |
| `make picture-routed` | the routed layout picture without fill (cells, SRAMs, M7 and the grid on M8 and M9) |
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
| `doc/` | the specification, the interface document, the integration notes and the design review |
| `views/` | the committed hand-off views (LEF, Liberty at SS and FF), copied from `make views` at release |
| `runs/` | the table of runs and a record of each run that decided something |
