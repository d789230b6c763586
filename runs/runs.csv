Run,Level,Commit,Stage reached,WNS (ps),TNS (ps),Hold (ps),Overflow,DRC,Cell area (um2),Utilization
lane-place-1,fdi_lane,b23bcf3,detailed placement,+63.7,0,1 violation (ideal clocks),-,-,"5,106",57.1%
lane-place-2,fdi_lane,f172444,detailed placement,+149.2,0,0 violations (ideal clocks),-,-,-,-
lane-place-3,fdi_lane,c1140f6,detailed placement,+140.1,0,+0.01 (FF; ideal clocks),-,-,"4,973",56%
top-place-1,fdi_top,e8491ad,global route,-152.5,"-13,410",-,0,-,"11,339 with SRAMs",45.9%
top-place-2,fdi_top,2b6fd60,detailed placement,+3.2,0,-8.5 (FF; ideal clocks at SRAM pins),-,-,"11,322 with SRAMs",45.8%
top-place-3,fdi_top,fd0ddc9,global route,+12.1,0,"1,079 violations (FF; ideal clocks)",0,-,"11,307 with SRAMs",44.5%
lane-cts-1,fdi_lane,4a30437,global route (detailed route stopped at 244 violations),+92.3,0,+32.8 (SS) / +15.0 (FF),0,244 (not finished),-,60.6%
lane-place-4,fdi_lane,a4f0616,detailed placement,+132.9,0,0 violations (ideal clocks),-,-,"4,835",57.8%
top-place-4,fdi_top,a4f0616,detailed placement,-0.2 (-22.7 in the ORFS stage report),-0.2,"1,075 violations (FF; ideal clocks)",-,-,"11,306 with SRAMs",46.1%
lane-route-1,fdi_lane,19f4780,detailed route (stopped at pass 13),+86.0 (global route),0,+35.0 (SS) / +13.9 (FF) at global route,0,96 (not finished),"5,286",63.2%
lane-route-2,fdi_lane,89e20ec,GDS and views,+113.5 (final),0,+27.2 (SS) / +5.1 (FF) at final,0,0,"5,195",62.1%
top-cts-3,fdi_top,4db996c,clock trees (stand-in partition views),+4.7,0,+14.8 (SS) / -18.7 (FF),-,-,"12,841 with SRAMs",52.4%
top-grt-2,fdi_top,43f8baf,global route (stand-in partition views),+3.8,0,+15.0 (SS) / +5.9 (FF),0,-,"12,894 with SRAMs",52.6%
top-route-1,fdi_top,43f8baf,detailed route (stand-in; stopped in pass 1 for the real views),+3.8 (global route),0,+15.0 (SS) / +5.9 (FF) at global route,0,"19,341 at 90% of pass 1 (not finished)","12,894 with SRAMs",52.6%
top-place-5,fdi_top,bc8220f,detailed placement (routed partition views),+7.7,0,- (ideal clocks),-,-,"11,415 with SRAMs",46.6%
top-cts-4,fdi_top,bc8220f,clock trees (routed partition views),+7.5,0,"+8.9 (SS) / -24.0 (FF, TNS -12,702)",-,-,"12,847 with SRAMs",52.4%
top-grt-3,fdi_top,bc8220f,global route (routed partition views),+27.8,0,+4.0 (SS) / -9.7 (FF),0,-,"13,087 with SRAMs",53.4%
top-route-2,fdi_top,bc8220f,detailed route (routed partition views; stopped in pass 1),+27.8 (global route),0,+4.0 (SS) / -9.7 (FF) at global route,0,"9,008 at 70% of pass 1 (not finished)","13,087 with SRAMs",53.4%
top-coverage-1,fdi_top,f187a4e,RTL bench with coverage and mutants,-,-,-,-,-,-,-
lane-coverage-1,fdi_lane,f187a4e,RTL bench with coverage and mutants,-,-,-,-,-,-,-
top-route-3,fdi_top,b0f1e94,detailed route (routed partition views),+27.8 (global route),0,+4.0 (SS) / -9.7 (FF) at global route,0,0 after 7 passes (75 min on 12 threads),"13,087 with SRAMs",53.4%
top-signoff-1,fdi_top,b0f1e94,partial sign-off run on the routed top,+0.3 (final report),0,-11.7 (FF func); shift misses to -301.6,0,0 (router),"13,087 with SRAMs",53.4% at global route
top-layout-1,fdi_top,2f32656,"sign-off drc, lvs, grid, power, ir on top-route-3",-,-,-,-,pass (126 of 630 windows),-,-
top-old-full,fdi_top,b545109,full sign-off run on top-route-3,-2556 (shift setup of core_rst_n),-,-50.7 (SS func); shift output hold -193.6,0,pass,"8,593",-
top-route-4,fdi_top,367560a,detailed route and final report (new grid and partition clock delay),-15.8 (final report),-15.8,-0.9 (SS) / -5.8 (FF) final report,0,0 after 7 passes (90 min on 12 threads),"8,770",54.09%
top4-layout,fdi_top,9d09b72,"sign-off grid, routing, ir on top-route-4",-,-,-,-,-,-,-
top-eco-1,fdi_top,9d09b72,ECO sessions on top-route-4; detailed route stopped on DRT-1231,+0.2 (ECO session),0,+15.4 (SS) / +5.4 (FF) in the ECO session,-,5 in pass 4 when it stopped,-,-
lane-signoff-3,fdi_lane,9d09b72,full sign-off run (SIGNOFF PASS),+113.5,0,+0.7,0,pass,"5,194.5",62.5%
top4-full,fdi_top,9d09b72,full sign-off run on top-route-4,-18.9 (func output setup),-18.9,-0.9 (SS) / -5.8 (FF) func; shift output hold -203.9,0,pass (126 of 630 windows),"8,770",54.09%
flat-join-4,fdi_top,6c94dc5,"flat timing of top-route-4 with the boundary nets joined (scripts/flat_timing.py)",-5.7 (func SS),-5.7,+13.0 (SS) / -16.2 (FF) func; shift -189.6 (SS),-,-,-,-
lane-route-3,fdi_lane,164f630,"detailed route and final report (chains by clock leaf, views without output load)",+115.7,0,+18.1 (SS) / +2.5 (FF),0,0,"5,111.6",61.14%
top-cts-2,fdi_top,uncommitted (parent 63c95a6),"tree step only, trial (chains by clock leaf, SRAM feeds from parents of leaf buffers, no delay cells)",-,-,"3,128 endpoints, 12,301 hold buffers",-,-,-,-
lane-route-4,fdi_lane,1d682d2,"detailed route and final report (and delay cells for hold)",+114.1,0,+25.4 (SS) / +6.2 (FF),0,0,"5,095.6",60.95%
lane-signoff-4,fdi_lane,1d682d2,"full sign-off run on lane-route-4: 26 pass, electrical (one pin 0.4 ps over the slew limit) and record fail",+114.1,0,+4.9,0,pass,"5,066.5",60.95%
lane-route-5,fdi_lane,48addd5,"detailed route and final report (slew repaired with a 15% margin)",+108.1,0,+24.4 (SS) / +7.0 (FF),0,0,"5,109.2",61.12%
lane-signoff-5,fdi_lane,48addd5,full sign-off run on lane-route-5 (SIGNOFF PASS; recorded),+109.3,0,+3.8,0,pass,"5,080.1",61.12%
top-route-5,fdi_top,1d682d2,"detailed route and final report (chains by clock leaf, delay cells, shift alignment in the tree stage, SRAM feeds; partition views of lane-route-4)",+2.1 (final report),0,-3.5 (SS) / -0.3 (FF) final report,0,0 after 6 passes,"7,986.1",50.90%
top5-full,fdi_top,1d682d2,"full sign-off run on top-route-5 with the partition of lane-route-5: 25 pass",+1.4,0,func met; shift -8.8 (SS) / -5.7 (FF),0,pass (126 of 630 windows),"7,784.1",50.90%
checks-5,fdi_top,1d682d2,"project checks on the final netlists of top-route-5 and lane-route-5",+5.2 (flat func SS),0,flat shift -3.9 (SS) / -2.7 (FF),-,-,-,50.90%
top5-levels,fdi_top,1d682d2,"signoff run --only levels after lane-signoff-5 (passes)",-,-,-,-,-,-,-
top-eco-2,fdi_top,86a2e39,"ECO sessions on top-route-5 (43 slew nets, 21 hold endpoints repaired); detailed route stopped on DRT-1231 before its retry",+1.4 (ECO session),0,+17.3 (SS) / +5.3 (FF) in the ECO session,-,stopped at the start of pass 0,-,-
top-eco-3,fdi_top,f9ba326,"ECO functional session again with the DRT-1231 retry: pin access passed on attempt 2, pass 0 left 21,383 violations (whole die); stopped after 28 min",+1.4 (ECO session),0,+17.3 (SS) / +5.3 (FF) in the ECO session,-,"21,383 after pass 0, stopped",-,-
lane-signoff-6,fdi_lane,a91386a,full sign-off run on lane-route-5 (layout of 48addd5): SIGNOFF PASS with 28 checks,+109.3,0,+3.8,0,pass,"5,080.1",61.12%
top-route-6,fdi_top,a91386a,"global route with a shift-mode hold session (10 ps), SRAM-crossing buffers before detailed route, detailed route and final report (partition views of lane-route-5)",-20.5 (final report),-24.0,+16.9 (SS) / -0.6 (FF) final report,0,0 after 8 passes (79 min on 12 threads),"8,036.9",51.11%
top6-full,fdi_top,a91386a,"full sign-off run on top-route-6: 27 pass; slack (scan_out[44] setup, one SRAM hold at FF), electrical (10 slew pins), record open",-19.6,-23.1,-0.6 (FF); shift +10.6 (SS),0,pass (126 of 630 windows),"7,834.9",51.11%
flat-6,fdi_top,a91386a,flat timing of top-route-6 (scripts/flat_timing.py),-19.6 (func SS),-19.6,func -0.8 (FF); shift -7.5 (SS),-,-,-,-
top-route-7,fdi_top,fdc28d9,"SRAM-crossing buffers ahead of hold repair, 60 ps setup margin, partition output buffers and 25% slew margin after global route; detailed route and final report",+17.2 (final report),0,+15.8 (SS) / +6.1 (FF) final report,0,0 after 7 passes (78 min on 12 threads),"8,050.2",51.16%
top7-full,fdi_top,fdc28d9,"full sign-off run on top-route-7: 27 pass; slack (one shift hold endpoint), electrical (3 slew pins), record open",+16.7,0,func +15.8 (SS) / +6.1 (FF); shift -7.5 (SS),0,pass (126 of 630 windows),"7,848.2",51.16%
checks-7,fdi_top,fdc28d9,project checks on the final netlists of top-route-7 and lane-route-5,+16.9 (flat func SS),0,flat func +7.0 (FF); flat shift -23.7 (SS),-,-,-,51.16%
drt-probe-1,fdi_top,996f903,"scratch session on the routed top-route-7: wires off 50 nets, the ECO detailed route on 3 threads; first pass 16 violations at 40%, DRT-1231 on an untouched SE pin, retry unrouted that flop's 5 nets, 8,719 violations at 60%; stopped after 21 min",-,-,-,-,"8,719 at 60% of pass 0, stopped",-,-
lane-bench-1,fdi_lane,25003e6,"coverage and mutants with the partition's own testbench as an extra bench (--only design,bench,coverage,mutants): mutants 29 of 30 and 20 of 20, 17 survives",-,-,-,-,-,-,-
release-1,fdi_lane,d96ffb3,"make signoff RELEASE=1 from a clean checkout: rebuilt to the netlist of lane-route-5; recording run SIGNOFF PASS (27), release run SIGNOFF PASS (28, record 16 of 16)",+109.3,0,+3.8,0,pass,"5,080.1",61.12%
release-1,fdi_top,d96ffb3,"make signoff RELEASE=1 from a clean checkout, first top with the rx_clk slew views and long-net buffers: global route reached (49,374 cells); detailed route stopped in its third pass when the session ended",+60.4 (flow estimate at global route),0,func +2.1 / shift +9.2 (flow estimates at global route),0,"21,079 and 2,555 after passes 0 and 1; stopped in pass 2",-,-
release-1,fdi_lane,58ba29e,"second session on the kept build, with the partition's own testbench as an extra bench: recording run SIGNOFF PASS (27), release run SIGNOFF PASS (28, record 16 of 16); signoff.csv unchanged",+109.3,0,+3.8,0,pass,"5,080.1",61.12%
release-1,fdi_top,58ba29e,"detailed route 0 violations after 7 passes (2 h 42 min); recording run stopped with slack (hold -0.6 ps at FF on one scan hop) and electrical (12 slew pins, worst 0.327 ns) open, 25 other checks passed",+19.8 (flow),0,-0.6 (FF),0,0 (router),-,50.2% (flow report)
release-1-vt1,fdi_top,25c0deb,"threshold-voltage swaps chosen and applied after extraction in the final report: slack and electrical pass, LVS (9 shapes missing from the GDS) and routing (20,618 spacing violations) fail because OpenRCX reordered the wires before the database was written; stopped",-,-,-,-,fail,-,-
release-1-vt2,fdi_top,93e9444,"swaps chosen in a session of their own (25: 24 LVT drivers, 1 RVT register), applied before the final database; recording run SIGNOFF PASS fdi_top (29), top row written to runs/signoff.csv",+15.0,0,+1.4 (FF),0,pass,"7,805.7",-
release-1,fdi_top,ba85df6,"third session on the kept build: release run on the final layout of 93e9444 SIGNOFF PASS fdi_top (30, record 16 of 16); views built; project checks checks-9 pass except flat timing (func setup -11.5 ps at SS, one scan input path into u_lane0) and utilization",+15.0,0,+1.4 (FF),0,pass,"7,805.7",50.99%
checks-9,both,ba85df6,"project checks on the final netlists of release-1: flat func setup -11.5 ps SS (fail), hold +10.0/+1.4 ps, shift pass; clock trees, Gray buses, latency, scan shift, reset, SLVT pass; utilization 61.12% and 50.99% (fail)",-11.5 (flat),-11.5 (flat),+1.4 (flat FF),-,-,-,"61.12%, 50.99%"
release-2,fdi_top,4c8bee4,"make signoff RELEASE=1 on the kept build with the bounded partition views: top rebuilt from synthesis, detailed route 0 violations (2 h 11 min); recording run stopped at landing with slack (setup -20.4 ps SS at u_lane0/scan_in[9], hold -1.3 ps FF at an SRAM write pin) and electrical (2 input port buffers, worst 0.350 ns) failing",-20.4,-30.2,-1.3 (FF),0,0 (router),-,-
release-3-lane,fdi_lane,5220120,"partition rebuilt from an empty build folder (new machine) and signed off without --record: SIGNOFF PASS fdi_lane (28), same figures as lane-signoff-5",+109.3,0,+3.8,0,pass,"5,080.1",-
release-3-place,fdi_top,073499b,"top placement with the port buffers moved back to their pins (322 moved, none left beyond 20 um); setup at ideal clocks -23.3 ps, TNS -60.9 ps",-23.3,-60.9,-,-,-,-,46.6% (placement)
release-4-lane,fdi_lane,4a641de,"make signoff RELEASE=1 from an empty build folder (new machine), detailed route on 14 threads: same layout figures; SIGNOFF PASS fdi_lane under the release bars (28, record 16 of 16)",+109.3,0,+3.8,0,pass,"5,080.1",-
release-4-vt,fdi_top,4a641de,"top routed with 0 violations (53 min on 14 threads); final stage stopped in the swap step on a flat register pin name with unescaped brackets (FLW-0991)",+10.4 (before swaps),-,-0.9 (before swaps),0,0 (router),-,-
release-4,fdi_top,ff25aff,"global route onwards on the same build folder with the fresh-route repair (FLW-1015: 1 slew violation, shift hold +0.4 ps; FLW-1016: 0, +10.1 ps); routed with 0 violations (54 min); recording run SIGNOFF FAIL fdi_top: 28 passed, electrical fails on _60355_/A 0.333 ns at SS (207 um net from a BUFx3)",+8.9,0,+7.1,0,pass,"7,833.7",50.3% (flow report)
checks-10,both,ff25aff,"project checks on the final netlists of release-4: flat timing passes in both modes (func setup +7.5 ps SS, hold +7.0 ps FF); clock trees, Gray buses, SLVT, reset and latency (13) pass; utilization 61.12% and 51.10% miss; scan shift not ended at landing",+7.5 (flat),0,+7.0 (flat FF),-,-,-,-
release-4-wire,fdi_top,1168ad0,"global route with wires cut at 150 um, on the clock-tree database of release-4 in a separate build folder: setup +19.8 ps, hold +8.0 ps (func); fresh route 2 slew violations and shift hold +1.6 ps, then 0 and +9.9 ps; detailed route 0 violations (58 min); extracted: 0 slew violations, setup +20.0 ps, hold +7.1 ps before any swap; final stage and sign-off not run",+20.0 (extracted),-,+7.1 (extracted),0,0 (router),-,-
release-4-wire-partial,fdi_top,1168ad0,"final stage of the trial (setup +20.0 ps SS, hold +7.1 ps FF, no swap) and signoff run --only of twelve checks on four threads (electrical, slack, clocks, lvs, routing, ir and others): all twelve pass",+22.3,0,+4.1 (shift FF),0,-,-,-
release-5-lane,fdi_lane,3865e7e,"make signoff RELEASE=1 from an empty build folder in a fresh clone: same layout figures as since release-1; SIGNOFF PASS fdi_lane (27) and under the release bars (28, record 16 of 16)",+109.3,0,+3.8,0,pass,"5,080.1",61.12%
release-5,fdi_top,3865e7e,"same run: top routed with 0 violations (53 min on 14 threads), no pin over the slew limit and no swap; SIGNOFF PASS fdi_top (29, recording run) and under the release bars (30, record 16 of 16); project checks pass except utilization",+22.3,0,+4.1 (shift FF),0,pass,"7,866.2",51.23%
release-6-lane,fdi_lane,25a08e0,"make signoff RELEASE=1 from an empty build folder in a fresh clone, scan-enable tree of BUFx8 and smaller: SIGNOFF PASS fdi_lane (27) and under the release bars (28, record 16 of 16); utilization inside its band",+114.5,0,+4.6,0,pass,"5,035",60.58%
release-6,fdi_top,25a08e0,"same run: top routed with 0 violations (57 min on 14 threads), 7 swaps took setup from -13.4 to +10.2 ps and hold from -5.8 to +5.8 ps; stopped at the hand-off views' SDC check on a cut scan chain (scan_in[8], review finding L19); sign-off not run",+10.2 (final stage),-,+5.8 (final stage),0,0 (router),"7,985.1 (with taps)",50.90%
release-6-stitch,fdi_top,5f6cf4c,"tree stage on the placed top of release-6 with the stitching fix and the chain check (32 chains, 10,164 flops, check passed), then global route in three sessions: 0 slew violations, shift hold +7.5 ps on the fresh route, no stale pin; detailed route not finished at landing",+4.6 (global route),0,+8.0 (global route),0,-,-,50.0% (global route estimate)
release-6-stitch-old,fdi_top,5f6cf4c,"the same with the check but the old stitching order: stopped with FLW-1018 on chain 8 (the check seen to fail on the fault)",-,-,-,-,-,-,-
release-6-lane-stitch,fdi_lane,5f6cf4c,"placement and tree stage with the stitching fix and the chain check: the same databases as release-6 (SHA-1), check passed at both stitchings",-,-,-,-,-,-,-
release-6-place-stitch,fdi_top,5f6cf4c,"placement with the stitching fix and the chain check: the same database as release-6 (SHA-1), check passed",-,-,-,-,-,-,-
release-7-lane,fdi_lane,6735fa1,"make signoff RELEASE=1 from an empty build folder in a fresh clone: the partition repeats release-6, SIGNOFF PASS fdi_lane (27) and under the release bars (28)",+114.5,0,+4.6,0,pass,"5,035",60.58%
release-7,fdi_top,6735fa1,"same run: routed with 0 violations (44 min on 14 threads), 6 swaps; SIGNOFF FAIL fdi_top on slack alone (hold in shift at TT -6.5 ps and FF -4.3 ps, rx_data3[109] into u_lane3, 7 endpoints); flat shift hold -7.7 ps, flat core_clk skew 100.7 ps and utilization fail",+17.6,0,-6.5 (shift TT),0,pass,"7,779.1",50.88%
top-tree-1,fdi_top,6735fa1,"trial on the partition views of release-6: tree clusters of up to 30 registers within 50 um, one tie cell for 16 wmask_in pins; through global route",+4.8 (global route),0,+5.6 (global route),0,-,"7,561.8 (with taps)",49.17% (global route)
top-tree-2,fdi_top,6735fa1,"top-tree-1 with dummy loads barred; stopped after the tree stage",+1.3 (tree stage),0,+7.7 (tree stage FF),-,-,"7,414.5 (with taps)",48.57% (tree stage)
top-tree-3,fdi_top,6735fa1,"top-tree-1 with the SRAM clock feeds aimed 35 ps ahead of the registers' mean: SRAM pins spread over 136.5 ps at SS; not kept",+6.8 (global route),0,+2.1 (global route),0,-,"7,543.9 (with taps)",49.10% (global route)
lane-tree-1,fdi_lane,6735fa1,"trial of the same tree clusters in the partition, through its views: 58.2% at the tree stage, but rx_data hold arcs of the fast view 12 ps larger on average; not kept",+107.5 (tree stage),0,+21.3 (tree stage),-,-,"4,862 (tree stage)",58.2% (tree stage)
top-tree-4,fdi_top,6735fa1,"top-tree-2 with the 1,024 rx_data port buffers removed before the placement repair (the head's flow); through global route, 0 overflow; a first attempt that removed every buffer (4,136) was stopped by the chain check (FLW-1019)",-3.4 (global route),-,+8.0 (global route),0,-,"7,500.1 (with taps)",48.92% (global route)
top-tree-4-route,fdi_top,f82f827,"top-tree-4 through detailed route (0 violations, 35 min on 14 threads) and the final-stage swaps (3 swaps, with the port lookup of f82f827); GDS merge failed for want of the partition GDS in the trial folder; not signed off",+10.8 (final-stage swaps),-,+7.4 (final-stage swaps),0,0 (router),"7,500.1 (with taps)",48.92%
release-8-lane,fdi_lane,70b070e,"make signoff RELEASE=1 from an empty build folder in a fresh clone: the partition repeats release-6 and release-7, SIGNOFF PASS fdi_lane (27) and under the release bars (28)",+114.5,0,+4.6,0,pass,"5,035",60.58%
release-8,fdi_top,70b070e,"same run, the head's tree clusters: routed with 0 violations (44 min on 14 threads), 3 swaps; shift hold passes at every corner; SIGNOFF FAIL fdi_top on clocks (clock slew 82.8 ps against 60 ps at TT, 55 pins on 8 leaves of 30 registers) and on the stale pending row of shift hold; every project check passes (flat timing, skew 90.5 ps, utilization 48.92%)",+14.6,0,+7.45,0,pass,"7,298.1",48.92%
top-leaf-20,fdi_top,70b070e,"the head's flow with tree leaves of up to 20 registers, rebuilt from synthesis on a copy of release-8's partition; through global route: worst leaf clock slew at TT on global-route parasitics 64.3 ps (74.6 ps for release-8), utilization over the band; not kept",+26.8 (global route),-,+8.0 (global route),-,-,"7,555.0 (with taps)",49.14% (global route)
release-9-lane,fdi_lane,66aca50,"make signoff RELEASE=1 from an empty build folder with the RTL change of 500f89d; the partition's runs made again by hand with the testbench of 66aca50 after the first failed on the old lane_err_valid rule; SIGNOFF PASS fdi_lane (27) and under the release bars (28), again with the testbench of 62bf564",+60.1,0,+2.4,0,pass,"4,992",60.06%
release-9,fdi_top,66aca50,"same run: routed with 0 violations (37 min on 14 threads), 3 swaps; SIGNOFF OPEN fdi_top, 28 checks pass and clocks open on its pending row (clock slew 63.6 ps against 60 ps at TT, 15 pins on 3 leaves of 30 registers); the global-route step that should have rerouted the leaf nets on M4 to M7 rerouted none",+20.4,0,+6.6,0,pass,"7,256.0",48.75%
top-leaf-split,fdi_top,8d92600,"the head's flow on a copy of release-9's build folder from the tree stage on: 74 clock leaves split at TT in the tree stage, routed with 0 violations (40 min on 14 threads), 0 swaps; clock slew at TT 53.5 ps, no pin over 60 ps; SIGNOFF PASS fdi_top (29) once the stale pending row was removed; every project check passes; not a release run",+18.4,0,+5.7,0,pass,"7,265.6",48.78%
release-10-lane,fdi_lane,f4b92cf,"make signoff RELEASE=1 from an empty build folder; the partition's final netlist is release-9's (same MD5); SIGNOFF PASS fdi_lane (27) and under the release bars (28)",+60.1,0,+2.4,0,pass,"4,992",60.06%
release-10,fdi_top,f4b92cf,"same run: 74 clock leaves split, routed with 0 violations (41 min on 14 threads), 0 swaps; the top's final netlist is top-leaf-split's (same MD5); clock slew at TT 53.5 ps; SIGNOFF PASS fdi_top (29) and under the release bars (30); every project check passes; release 1.1",+18.4,0,+5.7,0,pass,"7,265.6",48.78%
