run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilisation_pct,note
02d,2026-12-20,28e0cc8,place,26.9,0,-17.1,,,,53.9,before the shift-shadow split; hold before repair
02e,2026-12-20,0431ab3,place,48.1,0,,,,,54.0,committed RTL with the product-shifter change (FLOW_VARIANT=shiftfix); not taken further
03a,2026-12-20,b7cbbd3,place,26.1,0,,,,9810,54.3,three shift-shadow copies; 13707 scan flops in 8 chains
03b,2026-12-20,b7cbbd3 RTL with the 0bac57e flow,cts,2.5,0,5.4,,,11326,58.6,8774 hold buffers; core_clk insertion 423.5 ps and skew 106.3 ps fail the limits
04a,2026-12-20,b7cbbd3 RTL with the 0bac57e flow,global route,0.45,0,,0,,11384,58.7,792 more hold buffers; no hold violation left (figure not reported)
04b,2026-12-20,b7cbbd3 RTL with the 0bac57e flow,detailed route,,,,,,,,stopped in the first pass at about 75% with 8808 violations open; no routed database
04c,2026-12-20,0431ab3 RTL with the 0bac57e flow (FLOW_VARIANT=shiftfix),detailed route,-1.4,,4.7,0,,,59,cts 9734 hold buffers; global route 0 overflow and 644 more hold buffers; detailed route stopped in its first pass (80% with 10140 violations) to free memory for run 06
05,2026-12-20,0431ab3 RTL with the 90a247d flow,cts,,,,,,,,tree trials only on the run 02e placement: core_clk 260.0 to 337.1 ps after sizing against 333.0 to 442.4 ps stock
06,2026-12-20,47ff172 RTL with the 56525f9 flow,global route,-25.0,-47.1,,0,,20132,57,committed SDC of 23c6207; 11486 hold buffers at cts and 1921 at global route; check_clocks on 4_cts core_clk 355.7 ps and 83.7 ps (FAIL)
06,2026-12-20,47ff172 RTL with the 56525f9 flow,final,-54.5,,-28.1,0,0,10680,57,signoff run FAIL (23 passed; rtl structure ir slack clocks electrical record failed); router 0 violations; clock 300.8 ps and 76.1 ps extracted; IR 5.31% VDD and 10.11% VSS; 86.8 mW
07,2026-12-20,23c6207 RTL with the c2d5c6c flow (FLOW_VARIANT=freeze),cts,,,,,,,54.1,56586 cells after synthesis; cts_balance 278.7 to 354.3 ps; 11954 hold buffers; stopped in the second sizing pass to free the machine for the run 06 ECO and CI
06e,2026-12-20,47ff172 RTL with the 56525f9 flow and the 296a185 ECO (FLOW_VARIANT=base_eco),eco,1.4,0,5.3,0,0,10685,57,signoff run FAIL only on stale pending rows (24 passed; clocks ir rtl record open); 50 hold buffers and 1 port buffer; 436 nets rerouted with 0 violations
08,2026-12-20,23c6207 RTL with the dbb4b71 flow (FLOW_VARIANT=freeze),cts,,,-31.3,,,,,buffered subtree under every gate; sinks 295.4 to 377.0 ps after sizing (placement parasitics); hold repair stopped with RSZ-0060 after 12564 buffers; flow returned to the run 06 tree
09,2026-12-20,23c6207 RTL with the 9947d96 flow and the 12da2b8 grid,place,-29.85,-56.08,,,,,54.3,1.6:1 outline (die 242.352 x 151.470 um); analyze_power_grid at 86.8 mW with 15 VDD and 8 VSS feed points: old grid 7.93% and 17.98%; new grid 1.97% and 2.16%
10a,2026-12-20,23c6207 RTL with the 9947d96 placement and the 613bf3e tree step (tree of run 06),cts,7.1,0,-21.6,,,,,hold endpoints below 10 ps 8099 stitched by location and 3583 by clock driver; 8921 hold buffers
10b,2026-12-20,23c6207 RTL with the 9947d96 placement (subtree under every gate),cts,,,,,,,,hold endpoints 8747 and 3796; 10457 hold buffers; sinks 299.0 to 373.0 ps after sizing
10d,2026-12-20,23c6207 RTL with the 9947d96 placement and the 613bf3e tree step,cts,,,,,,,,hold endpoints 8790 and 3864; 1477 HB delay cells in hold repair; stopped in the second sizing pass
10d3,2026-12-20,23c6207 RTL with the 9947d96 placement without the sizing step,cts,,,,,,,,hold endpoints 7914 and 3180; 3112 HB delay cells; SRAMs -8.2 to +2.5 ps but one at -82.4 ps
11,2026-12-20,23c6207 RTL; clean checkout of 23f29b0 to placement and edf74c5 from the tree step,cts,-11.2,-20.3,-3.5,,,,,SRAMs -18.6 to +4.7 ps; hold endpoints 8829 by location and 3826 by driver; 1259 delay cells; core_clk 302.2 to 374.9 ps (placement parasitics)
11,2026-12-20,23c6207 RTL; clean checkout of 23f29b0 to placement and edf74c5 from the tree step,global route,0.28,0,,0,,,,1430 hold buffers (1086 endpoints); 0 antenna violations; scan shift PASS on 5_1_grt (13924 flops; 2 lockup latches)
10f,2026-12-20,23c6207 RTL with run 11's placement and the 241f87b tree step,cts,,,,,,,,stopped before repair; all 212 axi_clk flops behind the lockup latches (76 in chain 3 and 136 in chain 4); hold endpoints 8829 by location and 3813 by driver with no scan hop between the clocks
09b,2026-12-20,23c6207 RTL with the run 09 placement and M5 straps at 5.4 um,place,,,,,,,,analyze_power_grid at 86.8 mW with 15 VDD and 8 VSS feed points: 2.47% VDD and 2.64% VSS (2.7 um M5: 1.97% and 2.16%)
12,2026-12-20,23c6207 RTL; clean checkout of ac1966b (M5 straps at 5.4 um),cts,-11.2,-20.3,-3.5,,,,,all six SRAMs in their window with 4 delay buffers; all 212 axi_clk flops behind the lockup latches (76 in chain 3 and 136 in chain 4); 3813 hold endpoints by driver; 1255 delay cells; core_clk 302.2 to 374.9 ps (placement parasitics)
12,2026-12-20,23c6207 RTL; clean checkout of ac1966b (M5 straps at 5.4 um),global route,0.26,0,12.0,0,,,,1145 hold buffers (1229 endpoints); 541317 um; 0 antenna violations
12,2026-12-21,23c6207 RTL; clean checkout of ac1966b (M5 straps at 5.4 um),detailed route,,,,,2546,,,21243 violations after the 0th iteration (74 min) and 2546 after the 1st (120 min); killed out of memory at 70% of the 2nd (1785) with run 13's router beside it
13,2026-12-21,23c6207 RTL with run 12 placement and SCAN_ARRIVAL_BIN 10 (trial bin10f),cts,-17.8,-17.8,-3.9,,,,,HPWL into SI 80275 um against 140456; 4712 hold endpoints by driver; 1665 delay cells
13,2026-12-21,23c6207 RTL with run 12 placement and SCAN_ARRIVAL_BIN 10 (trial bin10f),global route,0.49,0,10.8,0,,,,682 hold buffers (655 endpoints); 480989 um; 0 antenna violations
14,2026-12-21,23c6207 RTL; clean checkout of 85fcb58 (scan window 10 ps; double-spacing rule off the gated subtrees) brought to 50fbf47 before the tree step,cts,-17.8,-17.8,-3.9,,,,,same as trial bin10f: SRAMs -18.6 to +4.7 ps; 4712 hold endpoints by driver; 1665 delay cells; core_clk 302.2 to 374.9 ps; 910 nets lost the double-spacing rule
14,2026-12-21,23c6207 RTL; clean checkout of 85fcb58 continued at 91177c2,global route,8.3,0,9.3,0,,,,655 hold buffers (617 endpoints); 479130 um; 0 antenna violations
14,2026-12-21,23c6207 RTL; clean checkout of 85fcb58 continued at 91177c2,detailed route,21.2,0,-4.7,,0,,,converged in 4 passes in 84.5 min (18880 1731 747 13 0 violations); 370481 um; figures from 6_report before the ECO
14e,2026-12-21,23c6207 RTL; clean checkout of 85fcb58 continued at 91177c2 (first ECO pass; FLOW_VARIANT=base_eco),eco,15.1,0,-0.85,0,0,10800,57.8,signoff run FAIL on one hold endpoint at FF under a cloned clock driver (27 passed; record open); 84 port buffers; 8 clock drivers cloned; 106 hold buffers; 828 nets rerouted
14ee,2026-12-21,23c6207 RTL; second ECO pass of b761059 on run 14's first (FLOW_VARIANT=base_eco_eco),eco,15.1,0,3.7,0,0,10800,57.8,signoff run --record SIGNOFF PASS (30 passed) from f76359a; 5 hold buffers; 17 nets rerouted; release run from 1ac2ef3
15,2026-12-21,23c6207 RTL; run 14 placement; flow snapshot of f918130 (tree stops at the gates; clustered leaves),cts,-11.8,-13.9,-11.0,,,,,594 leaf buffers and 399 delay buffers in place of 2094 subtree buffers and 1093 loads; clock trees and gates 12.2 mW against 24.3 at TT (placement parasitics); 4794 delay cells; 17.2 min
15,2026-12-21,23c6207 RTL; run 14 placement; flow snapshot of f918130,global route,0.9,0,,0,,,,463310 um; 726 hold buffers; cells 66.6 mW against run 14's 78.7 at TT (placement parasitics); 44 SE pins over the slew limit; 21.3 min
15b,2026-12-21,23c6207 RTL; run 14 placement; 8117705 (input port nets held through repair),cts,-11.8,-13.9,-11.0,,,,,every input port on its buffer; 4794 delay cells; 4 threads
15b,2026-12-21,23c6207 RTL; run 14 placement; 8117705,global route,0.1,0,,0,,,,463313 um; 724 hold buffers; 44 SE pins over the slew limit as in run 15; 4 threads beside run 15's detailed route (29.5 min)
15,2026-12-21,23c6207 RTL; run 14 placement; flow snapshot of f918130,detailed route,25.1,0,2.0,,0,,,converged in 6 passes in 77.1 min (18223 1657 807 19 6 0 violations); 357853 um; slack from the ECO's extraction before repair
15e,2026-12-21,23c6207 RTL; run 14 placement; flow snapshot of f918130 with the ECO of 8117705 (FLOW_VARIANT=base_eco),eco,37.8,0,-0.56,0,0,10465,56.9,signoff run FAIL (24 passed; drc 1 V1.S.2; hold -0.56 ps SS; clock slew 61.3 ps TT; rebuilt; goals; record); power 87.6 mW; 7 hold buffers; 2 slew buffers; 42 nets rerouted; ECO 60.8 min
15f,2026-12-21,23c6207 RTL; run 14 placement; flow of af11bff (slew bounds 45/35 ps),cts,-6.7,,-10.2,,,,,873 leaf buffers against 594 (174 directly driven groups split again against 64); clock trees and gates 12.8 mW against 12.1 for run 15 and 67.1 against 66.5 mW in all at TT (placement parasitics); register clock-pin slew p99 33.9 max 51.1 ps at TT; 4783 delay cells; 20.6 min on 4 threads; not taken further
16,2026-12-21,5f8d36c (clean make signoff),cts,-6.7,,-10.2,,,,,same tree as run 15f (synthesis and placement repeat run 14's exactly); 877 leaf buffers; 4783 delay cells; 15.7 min
16,2026-12-21,5f8d36c (clean make signoff),global route,3.2,0,10.0,0,,,,465077 um; 892 hold buffers; 20.5 min
16,2026-12-21,5f8d36c (clean make signoff),detailed route,29.1,0,,,0,,,converged in 7 passes (10673 1141 441 9 1 1 0 violations); 359333 um; 616091 vias; 70.1 min on 8 threads; 26.5 GB peak
16,2026-12-21,5f8d36c (clean make signoff),eco,19.2,,1.8,,,,,stopped: 141 hold buffers to the 10 ps margin; legalisation moved their neighbours; 850 nets to reroute; incremental global route ended on congestion (GRT-0116); views and sign-off then had no ECO database
16e,2026-12-22,run 16 routed database (5f8d36c); ECO of d8fc641 (make resume-signoff),eco,34.1,0,8.7,1,0,10508,,signoff run OPEN (28 passed; open rebuilt and record as listed in signoff/pending); power 88.13 mW; clock-pin slew 57.5 ps TT; 141 hold buffers; 3 V1-corner gates moved and none left; 394 nets rerouted; one M2 overflow passed to detailed route (4 passes 347 35 34 0); ECO 69.6 min
18,2026-12-22,e89ac2c (clean make signoff),signoff,34.1,0,8.7,0,0,10508,,signoff run OPEN (28 passed; open rebuilt and record as listed in signoff/pending); figures equal to run 16e; views copied in d351f07; signoff run --record SIGNOFF PASS 30 passed (764a50b); make signoff 240.7 min; build lost with its machine
19,2026-12-22,764a50b (clean make signoff),signoff,34.1,0,8.7,0,0,10508,,release 1.1: make signoff exit 0 in 139.2 min (SIGNOFF PASS 30 passed inside it); signoff run --release SIGNOFF PASS 31 passed; power 88.13 mW; figures and pictures equal to runs 16e and 18; detailed route 45.8 min (17782 1948 772 9 1 1 0); ECO 33.2 min
20,2026-12-22,ceecce2 base; release 1.2 ECO scripts uncommitted at the run,eco (release 1.2),,,,,,,,"release 1.1 database rebuilt equal to run 19; release 1.2 ECO: 39 flops and 285 cone cells added, 0 start cells moved, 449 nets unrouted; new paths +332.7 ps setup and +12.5 ps hold on estimated parasitics; detailed route stopped in its third pass on DRT-1231 (SI pin of an untouched start flop without access point); not judged by sign-off"
20b,2026-12-22,2e34dd1 (ECO retry on DRT-1231),eco (release 1.2),,,7.6,,216,,,"second attempt: DRT-1231 retried once; detailed route stuck at 216 violations (90 shorts, 72 EOL keep-out, 32 spacing, 18 EOL spacing, 4 cut spacing) for 64 passes, mostly in the u_regs band; new paths +353.5 ps setup, +12.0 ps hold, whole design +19.2 / +7.6 ps on the ECO extraction; 324 cells added, 0 moved, 0 removed; 222 start nets rewired; not judged by sign-off"
20c,2026-12-23,7d1076c scripts before commit (second ECO version without scan),eco (release 1.2),,,,,0,,,"second ECO version: 123 cone cells on 66 reused start nets (proved equal) and 39 flops, 0 start cells moved; new paths +261.5 ps setup and +16.4 ps hold on estimated parasitics; detailed route converged in 5 passes (774 153 132 2 0) in 32 min, 27.7 GB peak; the run then crashed (signal 11 in global_route -end_incremental) because the ECO script was edited while it ran; nothing written, not judged"
21,2026-12-23,7d1076c (clean make signoff),signoff,28.2,0,4.1,0,0,10533,,"release 1.2 sign-off run SIGNOFF FAIL 18 passed (an inverter named like its net stops Yosys: equiv rtl structure crossings frozen power ir gatesim goals parasitics; two slew misses 437 and 337 ps: electrical); ECO routed in 5 passes (1082 253 231 12 0), 164 cells added, 0 moved, 0 removed; release 1.1 part: same route counts as run 19 (17782 1948 772 9 1 1 0; ECO 347 35 34 0), SIGNOFF PASS 30 passed inside make signoff; release 1.2 branch: 123 cone cells on 66 proved start nets and 39 scan flops (chains 1745 or 1746), 277 nets rerouted by the ECO"
22,2026-12-23,50d24a1 (clean make signoff),signoff,25.9,0,8.9,0,0,10558,54.6,"first layout on the frozen outline: die 241.488 x 150.930 um (543 rows); detailed route 7 passes (19267 2087 1084 13 1 1 0) in 46.2 min; ECO 4 passes, one V1 corner left (V1.S.2 on a clip with the flow's deck); SIGNOFF FAIL 27 passed: clock-pin slew 71.5 ps at TT on clknet_leaf_9_core_clk_regs, record; own checks passed"
22b,2026-12-23,ca68782 (ECO and later steps in run 22's build),signoff,25.7,0,-6.6,0,0,10560,54.6,"ECO with leaf split (3 leaves) and a V1-corner gate pushed one site: no V1 corner, clock-pin slew 53.7 ps; SIGNOFF FAIL 27 passed: one hold miss on a scan input under a split leaf (-6.6 ps SS, -1.5 ps FF), record"
22c,2026-12-23,dfb9f10 (second ECO pass in run 22's build),signoff,25.7,0,10.0,0,0,10560,54.6,"second ECO pass: 5 hold buffers, 10 nets rerouted; signoff run --record at 82e8391 SIGNOFF PASS 30 passed; 88.63 mW; IR 1.44 / 1.56%; own checks passed; built in several invocations, so not the release build (run 23 is)"
23,2026-12-24,1b77878 (clean make signoff),signoff,25.7,0,10.0,0,0,10560,54.6,"release 1.1.1 signed off: one make signoff in one invocation, 163.5 min, exit 0; detailed route 7 passes (19267 2087 1084 13 1 1 0), ECO passes (493 43 27 0) and (26 15 15 0); SIGNOFF PASS 30 passed inside make signoff (lock N/A in the clone); signoff run --release at 1b77878 on this build SIGNOFF PASS 31 passed; own checks passed; figures equal to run 22c"
24,2026-12-24,ed0aa96 (clean make signoff),cts,,,,,,,,"stopped by hand after 60 min in the tree step (placement done at 28 min, tree step past 32 min against 11.0 in run 23): at that pace the recipe would not have ended within the session; no figure taken. The function checks and CI of ed0aa96 passed (runs/24_register_test.rst)"
