# wse_engine

`wse_engine` is the 2D acoustic wave-stencil time-step cascade engine of the seismic imaging accelerator, hardened as
one flat ASAP7 macro at 1.2 GHz. A tile 128 columns wide streams in row by row, one point per cycle, and passes
through three chained stages. Each stage keeps eight rows in a pair of 64x256 SRAMs, applies the eighth-order cross
stencil and computes p(n+1) = 2p(n) - p(n-1) + k·L(p(n)) in fixed point, so one pass advances the wavefield by up
to three time steps at constant memory bandwidth. Settings and tile commands arrive over AXI4-Lite.

![wse_engine, routed](runs/14_routed.png)

The picture is run 14 after its second ECO pass, with fill hidden: the routing and the power straps on M5 to M7 over
the three stage columns, west to east, each with its pair of SRAMs at the north edge (`make picture-routed`). M8
and M9 are left out, because their straps cover more than half of the die.

## Status

Release 1.0 is commit 1ac2ef3 (tag v1.0), and it is **signed off**: `signoff run signoff/wse_engine.toml --release`
from a clean checkout of 1ac2ef3 gave SIGNOFF PASS, 31 checks passed, with frozen, antenna and levels not applicable
(`runs/14_signoff_release.txt`). It judged run 14, which is `make signoff` in a clean checkout of 85fcb58,
continued with `make resume-signoff` at 91177c2 and with the second ECO pass that b761059 adds. The commits in
between change no input of the stages that ran before them (`runs/14_release.rst`). `signoff` is the sign-off tool
that this project needs, and only its SIGNOFF PASS signs the block off.

Release 1.1 is in progress, and the current commit is **not signed off**. It keeps release 1.0's RTL, outline,
limits and pin plan, and rebuilds the clock tree below the clock gates for power, with the goal of at most 90.0 mW on
the bench workload at TT (a `[[goal]]` on `power_mw` in `signoff/wse_engine.toml`). Release 1.0 drew 99.9 mW, 24.0
mW of it in the clock trees and gates and 17.8 mW in the buffered subtrees under the gates (`runs/14_power_split.rst`).
From commit cb00333 on, the tree builder stops at the gates, a gate drives its registers directly or through one LVT
leaf buffer per cluster, the input port nets are held through repair, and the flow runs one ECO pass.

Trial run 15 took that flow (f918130, with the ECO of 8117705) from run 14's placement to sign-off
(`runs/15_clock_power.rst`, `runs/15_signoff.txt`). It drew **87.6 mW**, 12.3% under release 1.0, with setup
+37.8 ps at SS, core_clk insertion 319.2 ps and skew 68.0 ps. The tree step took 17 minutes against 50, and the
detailed route 77 against 99. Its sign-off run failed on three items besides the expected ones: the register
clock-pin slew (61.3 ps at TT against 60), hold (-0.56 ps at SS on one scan_in path) and one via spacing fault
(V1.S.2). Commit af11bff tightens the tree step's slew bounds and the ECO's hold margin for the next build, and no run
has tried it yet; the via fault is open. No `make signoff` of a clean checkout has run since release 1.0. From run
15's step times it should take about four hours, against 5 h 51 min for release 1.0. CI (`.ci/run` in a clean
clone with an empty HOME) passed at 03041e5 in 1,136 s. `signoff/pending` lists the committed views and `runs/signoff.csv`, which hold release 1.0's figures
until release 1.1 is built with one `make signoff`.

The figures below are those of release 1.0 (run 14).

The RTL is frozen at commit 23c6207: from there on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The die is 242.352 x 151.470 um (1.6000:1, 36,709 um2 against the frozen
36,839 um2), core 238.032 x 147.150 um at 54.2% starting utilisation.

Closed in run 14, each judged by the sign-off run:

- hold repair volume: the scan chains stitched again by clock driver after the tree, with a 10 ps arrival window,
  and all 212 axi_clk flops behind two lockup latches; 4,533 delay cells in the tree step, 655 buffers at global
  route and 111 cells in the two ECO passes, 5,299 in all against 13,407 in run 06;
- clock-pin slew: a buffered subtree under every clock gate and a driver split in the ECO for the slowest leaf
  nets, 59.7 ps at TT against 60 ps; core_clk insertion 337.0 ps and skew 69.6 ps at SS;
- static IR drop with the grid derived from the current: 1.47% on VDD and 1.84% on VSS against 3%;
- the routed frozen RTL: rtl, equiv, drc, lvs and routing pass, and slack is met in both modes at SS, TT and FF;
- the outline at 1.6:1 within the frozen area;
- the hand-off views, committed in `views/` and held to the rebuilt ones by sign-off;
- the record of the main figures in `runs/signoff.csv`.

Open in release 1.0: no sign-off item was pending. The margins are thin in two places, the register
clock-pin slew (0.3 ps under the limit at TT) and hold (+3.7 ps at FF), and every figure that passes through an SRAM pin rests on its typical-only
timing view (integration notes, section Estimates). The detailed route needs up to 28 GB, so only one runs at a
time on a 47 GB machine.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | run 14, 1ac2ef3 |
| sustained updates per cycle (bench) | >= 2.4375 | 2.4375 | run 14 sign-off |
| cascade latency, ACTIVE_S = 1 to 4 | 532·A + 3 cycles | 535, 1067, 1599, 2131 at STAGES = 2, 3 and 4 | `make latency-table`, 62040d5 and 9947d96 |
| arithmetic latency per stage | 11 enabled cycles in every stage | 11 at stage positions 0 to 3 | `tests/stage`, f7ed101 |
| coverage, lines and branches | >= 90% | 100%, 100% | run 14 sign-off |
| mutants caught | >= 85% of 30, 70% of 20 in control | 100%, 100% | run 14 sign-off |
| cells (STAGES = 3) | about 51,000, at most 1.5 times the plan | 56,580 synthesised, 64,308 placed | run 14 sign-off |
| enable, coefficient and shift copy fanout | at most 48 sinks, scan input included | 25 on a coefficient shadow, 21 on a shift shadow, 20 on an enable copy; 0 of 760 flops over 48 | run 14, `make fanout` |
| SLVT share of the standard cells | at most 32% | 10.70% (6,882 of 64,308) | run 14, `make vt` |
| starting utilisation, outline | 54%, 1.6:1 die, <= 36,839 um2 | 54.2%, 1.6000, 36,709 um2 | run 14, `make utilisation` |
| pin sides | `s_axis_*` west, `m_axis_*` east below the third SRAM stack, `s_axil_*` south in the middle third, clocks, resets and scan south | 205 signal ports, 0 misplaced | run 14 `3_place.odb`, `make check-floorplan` |
| core_clk entry | south edge, first pin from the south-west corner, `core_rst_n` beside it | core_clk first at x = 2.17 um, core_rst_n next at 2.36 um | run 14 `3_place.odb`, `make check-floorplan`; `views/wse_engine.lef` |
| signal and supply layers | signals on M2 to M7, supplies on M8 and M9 | signal wire on M2 to M7 only (20.5 um on M7, none on M8 and M9); VDD and VSS pins on M8 and M9 | run 14 sign-off (routing), `make check-floorplan` |
| setup slack, SS / TT / FF (func) | >= 0 | +15.1 / +99.8 / +131.4 ps | run 14 sign-off |
| hold slack, worst over modes and corners | >= 0 | +3.7 ps | run 14 sign-off |
| port budgets outside the block, `s_axis_*` / `m_axis_*` / `s_axil_*` | 375 / 330 / 830 ps, in and out | applied in both modes at SS, TT and FF; met by +15.1 ps at worst (SS, `m_axis_tready` in), outputs by +44.4 ps (`s_axis_tready`) | run 14 sign-off (sdc, slack) |
| core_clk insertion, skew at SS | 350 ps, 80 ps | 337.0 ps, 69.6 ps | run 14, `make clocks` |
| axi_clk insertion, skew at SS | 420 ps, 80 ps | 316.9 ps, 6.8 ps | run 14, `make clocks` |
| crossing skew at SS | 80 ps | 36.8 ps | run 14, `make clocks` |
| register clock-pin slew, TT | 60 ps | 59.7 ps | run 14 sign-off |
| SRAM clock against its stage's registers | -20 to +5 ps | -18.6 to +4.7 ps (placement parasitics) | run 14 tree step |
| hold cells inserted | about 3,200 (two per SRAM input) | 5,299: 4,533 delay cells in the tree step, 655 buffers at global route, 110 delay cells and 1 buffer in the ECO passes | run 14, counted in the databases |
| static IR drop VDD, VSS | 3% | 1.47%, 1.84% | run 14 sign-off |
| power on the bench workload, TT | for information | 99.9 mW, 41.6 mW of it in the SRAMs (estimate) | run 14 sign-off |
| detailed route | 0 violations | 0 (4 passes, 84.5 min on 8 threads) | run 14 |
| DRC, LVS | 0 | 0, pass | run 14 sign-off |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 min | 1,164 s, passed | CI of 91177c2 |

Earlier runs are in `runs/`: the first full pass on RTL 47ff172 in `runs/06_full_pass.rst`, the power grid in
`runs/09_power_grid.rst`, the hold classes in `runs/10_hold_volume.rst`, run 12's slow detailed route in
`runs/12_release.rst` and the scan window in `runs/13_scan_order.rst`.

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
| `make eco` | slew, hold and setup repair on the extracted routed database, rerouted, in `FLOW_VARIANT=base_eco` |
| `make signoff` | a clean rebuild to GDS, one ECO pass and the views, then `signoff run` on the ECO result and the project's own checks, with the start of each step in `build/flow/stage_times.txt` |
| `make resume-signoff` | the same steps without the clean, from the last stage that is up to date |
| `make stage-times` | the time of each flow step from its log and of each `make signoff` step from its stamps |
| `make power-split` | the sign-off run's per-instance power split into groups (clock tree by level, gates, registers, SRAMs, leakage by Vt) |
| `make latency-table` | the cascade latency at every ACTIVE_S with STAGES = 2, 3 and 4 on the RTL (about four minutes, not in CI) |
| `make picture-routed` | the routed layout picture without fill (cells, SRAMs, routing and straps on M5 to M7) |
| `make picture-tree` | the core_clk tree picture, its buffers, inverters and gates coloured by level (`runs/14_tree.png` for release 1.0) |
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
| `views/` | the committed hand-off views (LEF, Liberty at SS and FF), copied from `make views` of run 14 |
| `runs/` | the table of runs and a record of each run that decided something |
