# wse_engine

`wse_engine` is the 2D acoustic wave-stencil time-step cascade engine of the seismic imaging accelerator, hardened as
one flat ASAP7 macro at 1.2 GHz. A tile 128 columns wide streams in row by row, one point per cycle, and passes
through three chained stages. Each stage keeps eight rows in a pair of 64x256 SRAMs, applies the eighth-order cross
stencil and computes p(n+1) = 2p(n) - p(n-1) + k·L(p(n)) in fixed point, so one pass advances the wavefield by up
to three time steps at constant memory bandwidth. Settings and tile commands arrive over AXI4-Lite.

![wse_engine, routed](runs/19_routed.png)

The picture is run 19 (release 1.1) after its ECO, with fill hidden: the routing and the power straps on M5 to M7
over the three stage columns, west to east, each with its pair of SRAMs at the north edge (`make picture-routed`).
M8 and M9 are left out, because their straps cover more than half of the die. Release 1.0's is
`runs/14_routed.png`. The core_clk trees by level (`make picture-tree`) are `runs/19_tree.png` for release 1.1
(2,026 cells in 8 levels, no balancing loads) and `runs/14_tree.png` for release 1.0 (3,827 cells in 10 levels).

## Status

Release 1.2 is in work and **not signed off and not tagged**. It adds one sticky saturation flag per stage to STATUS
(bits 12:10, specification section Saturation flags) as an ECO on release 1.1's routed database: the frozen sources
stay as they are, every RTL, model and bench change is a patch in `eco/sat_status/` that `make eco-sat-src` applies
to a copy, and `signoff/wse_engine_sat.toml` judges the result with the same limits, a `[frozen]` table and goals on
the cells added, moved and removed and the nets rerouted. On the patched copy the function checks of that
configuration pass (lock, design, bench, coverage 100%, mutants, and 6 faults; commit 7dbf476 and later).

The ECO's second version (7d1076c, `runs/21_release12_build.rst`) reuses every start net that it proves equal to a
net of the new logic, so it adds 123 cells and 39 flops where run 20's first version added 285 cells and did not
route in the `u_regs` band. It keeps a free site beside each new cell, clocks each new flop from the nearest leaf,
and stitches the new flops into the eight scan chains (1,745 or 1,746 flops each). Its first trial (run 20c, without
scan) routed clean in five passes and was then lost to a script edited while it ran. Run 21, a clean `make signoff`
of 7d1076c in one invocation, rebuilt release 1.1 with the same counts as run 19 and judged it again with SIGNOFF
PASS (30 passed). Its release 1.2 ECO routed clean in five passes with 164 cells added (123 logic, 39 flops, 2
buffers) and none moved or removed, chains of 1,745 and 1,746 flops, but two nets break the 320 ps slew limit on the
ECO's own extraction (a scan link at 437 ps and stage 3's enable copy 6 at 337 ps), so a repair round on the
extraction is still needed. Its sign-off run gave **SIGNOFF FAIL** (18 passed; slack, clocks, routing, drc and lvs
among them): the two slew misses fail electrical, and one new inverter that bears its output net's name stops Yosys
on the final netlist, which fails equiv, rtl, structure, crossings, frozen, power, ir, gatesim and the goals that need
their figures. `cone_patch.py` now names those cells apart (not yet run through an ECO).
Its plan is `runs/20_sat_eco_plan.rst` and its review `doc/design_review.rst` (SR-1 to SR-14).

Open for release 1.2: the repair round on the ECO's extraction for the two slew misses, and a new clean `make
signoff` with it and the renamed inverters; the views in `views/release_1.2/` and `signoff run --record` and `--release`, for which
`signoff/pending` holds the two rows; the DRC draws over the windows of the new cells and wires (`make
eco-sat-drc-draws eco-sat-drc-coverage`), the picture of the ECO and tag v1.2. The goal on `nets_rerouted` is
bounded by run 20's figure, since the router's reach in an incremental route was not predicted. Five mutants of release 1.1's logic that extra draws left alive are argued to be
equivalent (`runs/20_sat_eco.rst`), by reasoning and simulation, not by proof.

Release 1.1 is commit 764a50b (tag v1.1), and it is **signed off**: `signoff run signoff/wse_engine.toml --release`
in the project's checkout at 764a50b gave **SIGNOFF PASS, 31 passed**, with frozen, antenna and levels not applicable
(`runs/19_signoff_release.txt`). It judged run 19, one `make signoff` of a clean checkout of 764a50b in a single
invocation, which exited 0 after 139.2 minutes and whose own sign-off run and own checks all passed
(`runs/19_release.rst`). The committed views come from run 18, the clean `make signoff` of e89ac2c, and
`runs/signoff.csv` from `signoff run --record` on run 18's build; run 19 rebuilt both equal. `signoff` is the
sign-off tool that this project needs, and only its SIGNOFF PASS signs the block off. The figures in this README are
of run 19 unless a row says otherwise; the commits after 764a50b change documents, the picture scripts and these
records only.

Release 1.1 keeps release 1.0's RTL, outline, limits and pin plan, and rebuilds the clock tree below the clock gates
for power: the goal of at most 90.0 mW on the bench workload at TT (a `[[goal]]` on `power_mw` in
`signoff/wse_engine.toml`) is met with **88.13 mW**, 11.8% under release 1.0's 99.9 mW, with 12.3 mW in the clock
trees and gates against 24.0 mW. The tree builder stops at the gates, a gate drives its registers directly or through
one LVT leaf buffer per cluster, the input port nets are held through repair so that every port keeps its placement
buffer, and the flow runs one ECO pass, which also moves any cell whose clock-pin via stands corner to corner with
the cell's own V1. The power split of release 1.0 and of release 1.1's build (run 16e, whose figures run 19 repeats)
is in `runs/14_power_split.rst` and `runs/16_power_split.txt`.

Release 1.0 is commit 1ac2ef3 (tag v1.0), signed off with SIGNOFF PASS, 31 passed, on run 14
(`runs/14_signoff_release.txt`, `runs/14_release.rst`). Nothing since changes what that tag builds.

The RTL is frozen at commit 23c6207: from there on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Release 1.1 changes no RTL. The die is 242.352 x 151.470 um (1.6000:1, 36,709
um2 against the frozen 36,839 um2), core 238.032 x 147.150 um at 54.2% starting utilisation.

Open after release 1.1 (each passed at sign-off, with the margin or the limit of the check given): the register
clock-pin slew is 2.5 ps under its limit at TT; every figure that passes through an SRAM pin rests on its
typical-only timing view (integration notes, section Estimates); the sign-off DRC runs its deck on 80 of the die's
400 windows, so a router fault outside them is not seen (a second draw on run 16e, `--seed 2`, passed as well, so
160 windows at most have been judged on that layout, which run 19 repeats); the power activity leaves out glitch
power; the crossing skew rose from 36.8 to 65.3 ps and the axi_clk skew from 6.8 to 49.2 ps with the new tree, both
under their limits, because the gates and leaves of `u_regs` are never balanced and the axi_clk root delay is centred
on placement parasitics (`runs/20_release11_findings.rst`); the VSS drop rose from 1.84% to 2.02%, and its cause was
not traced. The detailed route needs up to 28 GB, so only one runs at
a time on a 47 GB machine. The ECO's 10 ps hold margin costs 191 hold cells and half of the ECO's time.

The table gives release 1.1 (run 19, the clean `make signoff` of 764a50b) beside release 1.0 (run 14, 1ac2ef3). Rows
that depend on the RTL only are the same for both.

| target | limit | release 1.1, run 19 | release 1.0, run 14 | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 passed (release run) | SIGNOFF PASS, 31 passed | sign-off run |
| power on the bench workload, TT | at most 90.0 mW (goal of release 1.1) | 88.13 mW, 41.6 mW of it in the SRAMs (estimate) | 99.9 mW | sign-off run |
| clock trees and gates, TT | for information | 12.3 mW (3.9 above the gates, 5.2 below, 3.1 in the gates), run 16e | 24.0 mW | `make power-split` |
| sustained updates per cycle (bench) | >= 2.4375 | 2.4375 | 2.4375 | sign-off run |
| cascade latency, ACTIVE_S = 1 to 4 | 532·A + 3 cycles | RTL unchanged | 535, 1067, 1599, 2131 at STAGES = 2, 3 and 4 | `make latency-table`, 62040d5 and 9947d96 |
| arithmetic latency per stage | 11 enabled cycles in every stage | RTL unchanged | 11 at stage positions 0 to 3 | `tests/stage`, f7ed101 |
| coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | sign-off run |
| mutants caught | >= 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | sign-off run |
| cells (STAGES = 3) | about 51,000, at most 1.5 times the plan | 56,580 synthesised, 62,963 placed | 56,580, 64,308 | sign-off run, `make vt` |
| enable, coefficient and shift copy fanout | at most 48 sinks, scan input included | 25 on a coefficient shadow, 21 on a shift shadow, 20 on an enable copy; no flop over 48 | the same | `make fanout` |
| SLVT share of the standard cells | at most 32% | 6.14% (3,867 of 62,963) | 10.70% (6,882 of 64,308) | `make vt` |
| starting utilisation, outline | 54%, 1.6:1 die, <= 36,839 um2 | 54.2%, 1.6000, 36,709 um2 | the same | floorplan; sign-off run (goals) |
| pin sides | `s_axis_*` west, `m_axis_*` east below the third SRAM stack, `s_axil_*` south in the middle third, clocks, resets and scan south | 205 signal ports, 0 misplaced | the same | `make check-floorplan` on `3_place.odb` |
| core_clk entry | south edge, first pin from the south-west corner, `core_rst_n` beside it | core_clk first at x = 2.17 um, core_rst_n next at 2.36 um | the same | `make check-floorplan`; `views/wse_engine.lef` |
| signal and supply layers | signals on M2 to M7, supplies on M8 and M9 | no net above M7; VDD and VSS pins on M8 and M9 | the same | sign-off run (routing), `make check-floorplan` |
| setup slack, SS / TT / FF (func), worst of register and output paths | >= 0 | +34.1 / +103.2 / +131.7 ps (register paths +34.1 / +152.3 / +217.0, output paths +51.9 / +103.2 / +131.7) | +15.1 / +99.8 / +131.4 ps | sign-off run (figures and slack items) |
| hold slack, worst over modes and corners | >= 0 | +8.7 ps (FF) | +3.7 ps | sign-off run |
| port budgets outside the block, `s_axis_*` / `m_axis_*` / `s_axil_*` | 375 / 330 / 830 ps, in and out | applied in both modes at SS, TT and FF; inputs met by +34.1 ps at worst (SS, `s_axis_tvalid`), outputs by +51.9 ps (`s_axis_tready`) | +15.1 ps, +44.4 ps | sign-off run (sdc, slack) |
| core_clk insertion, skew at SS | 350 ps, 80 ps | 321.1 ps, 63.0 ps | 337.0 ps, 69.6 ps | `make clocks` |
| axi_clk insertion, skew at SS | 420 ps, 80 ps | 342.3 ps, 49.2 ps | 316.9 ps, 6.8 ps | `make clocks` |
| crossing skew at SS | 80 ps | 65.3 ps | 36.8 ps | `make clocks` |
| register clock-pin slew, TT | 60 ps | 57.5 ps | 59.7 ps | sign-off run |
| SRAM clock against its stage's registers | -20 to +5 ps | -11.3 to +2.1 ps (placement parasitics) | -18.6 to +4.7 ps | tree step |
| hold cells inserted | about 5,900 (specification, section Size; the plan first gave 3,200) | 5,866: 4,783 delay cells in the tree step, 892 buffers at global route, 191 in the ECO (its log's last pass says 141) | 5,299 | `eco/review/hold_classes_report.tcl` on run 20's rebuild of release 1.1 |
| static IR drop VDD, VSS | 3% | 1.52%, 2.02% | 1.47%, 1.84% | sign-off run |
| detailed route | 0 violations | 0 (7 passes, 45.8 min on 8 threads; ECO 4 passes) | 0 (4 passes, 84.5 min) | flow logs |
| DRC, LVS | 0 | 0, pass | 0, pass | sign-off run |
| `make signoff` | for information | 139.2 min in one invocation: flow to GDS 89.5, ECO 33.2, views 2.6, sign-off run 8.7, own checks 5.0 (run 18 on the earlier machine: 240.7) | 211.8 min in the flow logs; 350.7 min for a clean `make signoff` of 0c28f6c | `make stage-times`, `runs/19_release.rst` |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 min | 1,558 s, passed (fcb5eaf, with release 1.2's function checks beside release 1.1's, and run 21's detailed route sharing the machine); 1,092 s at d62bbbb; 700 s at 764a50b | 1,164 s, passed (91177c2) | `.ci/run` |

Earlier runs are in `runs/`: the first full pass on RTL 47ff172 in `runs/06_full_pass.rst`, the power grid in
`runs/09_power_grid.rst`, the hold classes in `runs/10_hold_volume.rst`, run 12's slow detailed route in
`runs/12_release.rst`, the scan window in `runs/13_scan_order.rst`, release 1.0's build in `runs/14_release.rst`
and power split in `runs/14_power_split.rst`, and release 1.1's trial tree in `runs/15_clock_power.rst`, release 1.1's first build and its ECO in `runs/16_release11_build.rst`, and release 1.1's build
and release run in `runs/19_release.rst`, and release 1.2's ECO trials and build in `runs/20_sat_eco.rst` and
`runs/21_release12_build.rst`.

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
| `make eco` | slew, hold and setup repair on the extracted routed database, the V1-corner moves (`flow/eco_v1_corner.tcl`), rerouted, in `FLOW_VARIANT=base_eco` |
| `make signoff` | a clean rebuild to GDS, one ECO pass and the views, then `signoff run` on the ECO result and the project's own checks, with the start of each step in `build/flow/stage_times.txt`; beside release 1.1's views and checks it runs release 1.2's synthesis, ECO, views and sign-off run (`build/flow/eco_sat_signoff.log`, steps in `build/flow/stage_times_sat.txt`), then release 1.2's own checks |
| `make resume-signoff` | the same steps without the clean, from the last stage that is up to date |
| `make stage-times` | the time of each flow step from its log and of each `make signoff` step from its stamps |
| `make power-split` | the sign-off run's per-instance power split into groups (clock tree by level, gates, registers, SRAMs, leakage by Vt) |
| `make latency-table` | the cascade latency at every ACTIVE_S with STAGES = 2, 3 and 4 on the RTL (about four minutes, not in CI) |
| `make picture-routed` | the routed layout picture without fill (cells, SRAMs, routing and straps on M5 to M7) |
| `make picture-tree` | the core_clk tree picture, its buffers, inverters and gates coloured by level (`runs/14_tree.png` for release 1.0, `runs/19_tree.png` for release 1.1) |
| `make check-floorplan`, `make fanout`, `make vt`, `make utilisation`, `make xprop`, `make scan-shift` | the project's own checks on the latest database |
| `signoff run signoff/wse_engine.toml` | the full sign-off run |
| `make eco-sat-src` | release 1.2: the frozen sources copied to `build/eco/sat_status/src` with the patches of `eco/sat_status/` applied |
| `make sat-function` | release 1.2: the function checks of `signoff/wse_engine_sat.toml` on the patched copy (part of `make ci`) |
| `make eco-sat-synth`, `make eco-sat`, `make eco-sat-views`, `make eco-sat-picture` | release 1.2: synthesis of the patched copy, the ECO on `base_eco/6_final.odb` into `FLOW_VARIANT=base_eco_sat`, its views in `build/eco/sat_status/views`, and the picture of its new cells |
| `make eco-sat-drc-draws`, `make eco-sat-drc-coverage` | release 1.2: further `--seed` draws of the DRC windows, and which windows holding the ECO's cells and wires a passing draw has judged |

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
| `signoff/` | the sign-off configurations of release 1.1 (`wse_engine.toml`) and 1.2 (`wse_engine_sat.toml`) and the specification's locked limits |
| `eco/` | release 1.2's patches, ECO scripts and fault patches (`eco/sat_status/`), and the review scripts of release 1.1's database (`eco/review/`) |
| `doc/` | the specification, the interface document, the integration notes and the design review |
| `views/` | the committed hand-off views (LEF, Liberty at SS and FF), copied from `make views` of run 18 (release 1.1) |
| `runs/` | the table of runs and a record of each run that decided something |
