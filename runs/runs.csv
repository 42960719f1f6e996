run,date,commit,level,stage,cells,area_um2,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,notes
tile_adders_fa,2026-12-22,720a533+wt,syrk_tile,synth,22027,3634.9,,-79.0,-13268.9,,,,FAx1 allowed; tile RTL from the working tree with uncommitted edits; ideal clocks
tile_adders_nofa,2026-12-22,720a533+wt,syrk_tile,synth,28090,4197.6,,-40.3,,,,,FAx1 barred; same RTL as tile_adders_fa; ideal clocks
tile_cells_c3,2026-12-22,65e95bc,syrk_tile,synth,13522,2005.1,,-35.6,-1328.7,,,,C=3; SLVT 16.3%; ideal clocks
tile_cells_c4,2026-12-22,65e95bc,syrk_tile,synth,17764,2660.9,,-21.9,-538.3,,,,C=4; SLVT 18.6%; ideal clocks
tile_cells_c6,2026-12-22,65e95bc,syrk_tile,synth,26806,4000.3,,-58.5,-1588.4,,,,C=6; SLVT 23.0%; ideal clocks
tile_place_1,2026-12-22,65e95bc,syrk_tile,place,29362,4526.0,70.04,-1.3,-3.2,20.7,,,C=6; scan flops; ideal clocks at SS; SLVT 8.1% after repair
top_units_slicer,2026-12-22,ec66a20+wt,syrk_top,synth,10556,1996.2,,-68.7,,,,,syrk_slicer alone; clocks only; working-tree RTL
top_units_banks,2026-12-22,ec66a20+wt,syrk_top,synth,25350,20002.3,,-53.7,,,,,syrk_banks alone with its 24 SRAMs; clocks only; working-tree RTL
top_units_xbar,2026-12-22,ec66a20+wt,syrk_top,synth,8411,1301.7,,141.2,,,,,syrk_xbar alone; clocks only; working-tree RTL
top_units_sched,2026-12-22,ec66a20+wt,syrk_top,synth,12224,1728.2,,-18.9,,,,,syrk_sched alone; clocks only; working-tree RTL
top_units_fpacc,2026-12-22,ec66a20+wt,syrk_top,synth,25077,4338.6,,-50.4,,,,,syrk_fpacc alone with its 3 SRAMs; clocks only; working-tree RTL
top_units_mirror,2026-12-22,ec66a20+wt,syrk_top,synth,8534,1688.2,,-19.9,,,,,syrk_mirror alone with its 2 SRAMs; clocks only; working-tree RTL
top_units_control,2026-12-22,ec66a20+wt,syrk_top,synth,1477,207.1,,13.6,,,,,syrk_regs syrk_ahb syrk_tap syrk_mbist syrk_clkrst together; clocks only; working-tree RTL
tile_place_2a,2026-12-22,f1d7291,syrk_tile,place,29611,4718.2,69.24,-8.4,-26.9,20.7,,,carry-save product RTL; repair without margin; ideal clocks at SS
tile_place_2b,2026-12-22,f1d7291,syrk_tile,place,29594,4725.1,69.34,-12.2,-47.2,17.2,,,as tile_place_2a with scan flops free to resize
tile_place_2,2026-12-22,f44ec24,syrk_tile,place,29571,4715.0,69.19,0.0,0.0,16.8,,,repair toward 15 ps of margin; worst setup +6.1 ps; SLVT 5.2%; ideal clocks at SS
top_place_1a,2026-12-22,8b0b02e,syrk_top,place,150378,95555.5,68.6,-224.8,-14284.6,18.5,,,first top placement; raw resets bounded by one core period; cells include 15420 taps; util is of the rows outside macros
top_place_1,2026-12-22,8b0b02e,syrk_top,place,151066,95595.3,68.6,-170.8,-13580.3,18.2,,,RTL of 8b0b02e with the reset bound of 6909e8f; raw resets bounded by two core periods; 23132 scan flops in 20 chains (1157 a chain); ideal clocks at SS
top_place_2a,2026-12-22,cf7c7cd,syrk_top,place,149400,95786.0,69.4,0.0,0.0,17.8,,,RTL of 2069f74 (spine of 873530e; 44 top chains); worst setup +9.9 ps at u_fpacc order_large; util is of the rows outside macros; ideal clocks at SS
top_place_2b,2026-12-22,cf7c7cd+wt,syrk_top,place,149576,95858.2,69.6,0.0,0.0,18.5,,,as 2a with the converter's tree count and a per-panel scale sum (sum not kept); worst +7.4 ps at u_fpacc scale_exponent
top_place_2c,2026-12-22,e7677ed,syrk_top,place,148327,95828.6,69.5,-31.8,-92.2,18.4,,,spine one-hot selects; worst op_ready from the core reset synchronizer
top_place_2d,2026-12-22,e7677ed+wt,syrk_top,place,151796,96194.1,70.8,-565.4,-1056.9,17.7,,,as 2c with the converter tree and the panel-pick copies; worst u_banks load_data to g_a[2] input_word
top_place_2e,2026-12-22,aeeeb41+wt,syrk_top,place,148259,95810.5,69.5,0.0,0.0,15.6,,,converter tree; panel-pick copies; adder exponent moved to the shift stage; worst +1.6 ps at op_ready
top_place_2f,2026-12-22,4225643,syrk_top,place,153582,96292.8,71.1,-51.5,-154.3,15.8,,,clean export; worst u_fpacc exponent-table read; crossbar row_word -44.8
top_place_2g,2026-12-22,e22f060,syrk_top,place,149424,95888.3,69.7,-51.9,-3859.1,15.6,,,baseline for 2h; exponent-table read -51.9; op_ready -51.8
top_place_2h,2026-12-22,e22f060+wt,syrk_top,place,149934,96069.4,70.3,-89.2,-169.0,17.1,,,one-hot exponent-table read (+75.2 ps); worst crossbar row_word
top_place_2i,2026-12-22,4bc6f47,syrk_top,place,149934,96069.4,70.3,-89.2,-169.0,17.1,,,clean export of the RTL of 2h; same figures
top_place_2j,2026-12-22,5da6185+wt,syrk_top,place,148871,96044.7,70.3,-33.8,-165.3,18.4,,,adder split into a carry select (not kept); worst its own upper half
top_place_2k,2026-12-22,5da6185+wt,syrk_top,place,148809,95970.3,70.0,-123.9,-472.3,18.4,,,Sklansky adder (+70.8 ps); worst u_banks input_word; u_fpacc stage_value -29.4
top_place_2l,2026-12-22,4e7a15a+wt,syrk_top,place,150820,96124.2,70.5,-97.0,-1531.2,18.4,,,spine load enables (4e7a15a); Sklansky adder; one-hot drain select (stage_value +45.7 ps); worst crossbar row_word; exponent-table read -82.4
top_place_2m,2026-12-22,52757ab,syrk_top,place,150820,96124.2,70.5,-97.0,-1531.2,18.4,,,clean export of the RTL of 2l; same figures; 39 failing ends: 23 crossbar row_word; 8 exponent-table reads; u_fpacc stage_last from u_tile0 drn_valid -73.5
tile_route_1_cts,2026-12-22,d181da1,syrk_tile,cts,30174,4808.5,70.56,-57.6,-927.6,4.8,,,flow of 67cac32; clean export; setup at SS and hold at FF; DC clock gates barred
tile_route_1_grt,2026-12-22,d181da1,syrk_tile,grt,30447,4830.9,70.89,-54.1,-996.1,1.0,0,,as tile_route_1_cts; adjustments M2 0.5 M3 0.35 M4-M6 0.15
tile_route_1,2026-12-22,d181da1,syrk_tile,route,30447,4830.9,70.89,-52.2,-897.3,2.7,0,0,extracted; worst lane clock-gate enable; sign-off slack -49.2 ps (42 ends) and hold +2.0 ps; routing and clocks pass
top_route_1_cts,2026-12-22,d181da1,syrk_top,cts,156340,96718.5,83.09,-31.2,-6410.1,-9.7,,,abstract of tile_route_1; SRAM clock pins hung on register leaves; util includes macros
top_route_1_grt,2026-12-22,d181da1,syrk_top,grt,,,,,,,103030,,global route failed (GRT-0116); too few tracks across the A-copy bank column
top_place_2n,2026-12-22,0c0a870+wt,syrk_top,place,149074,95881.0,69.7,-140.0,-2358.5,19.0,,,row reads through one shared row-group select (not kept); table -101.6 (column reads); entries still spread; crossbar row_word worst
tile_route_2_cts,2026-12-22,d181da1,syrk_tile,cts,29962,4772.0,70.03,-29.3,-279.2,5.8,,,flow of c6f300c; SLVT clock tree at 60 ps slew; latency 169-191 ps at SS
tile_route_2_grt,2026-12-22,d181da1,syrk_tile,grt,30044,4780.5,70.15,-27.8,-249.8,9.6,0,,as tile_route_2_cts
tile_route_2,2026-12-22,d181da1,syrk_tile,route,30044,4780.5,70.15,-21.9,-192.0,9.7,0,0,extracted; sign-off slack -20.2 ps (13 ends) and hold +9.2 ps; routing and clocks pass
top_route_2_cts,2026-12-22,d181da1,syrk_top,cts,151690,96346.9,82.77,-34.5,-4172.6,0.3,,,flow of 0f33a7e; abstract of tile_route_2; soft blockages in the tile channels; util includes macros
top_route_2_grt,2026-12-22,d181da1,syrk_top,grt,153245,97140.1,83.45,-193.9,-11512.4,-91.4,0,,global route completes; 18% of the die above 100%; -324.3 ps before repair; not detail routed
top_place_3a,2026-12-22,12b90c4,syrk_top,place,149342,96455.6,82.87,-59.6,-792.6,18.4,,,clean make test run; FP64 adder compare and swap in one stage; util includes macros
top_place_3b,2026-12-22,b3ad1a0,syrk_top,place,150323,96540.9,82.94,-11.9,-17.8,19.0,,,clean export; adder compare in a stage of its own; util includes macros
scan_1_tile_a,2026-12-23,aa25c28,syrk_tile,place,29584,4716.7,69.22,-14.4,-49.3,14.4,,,first stitch: 12 chains of 452-453; no chains at this commit placed at -11.9 ps
scan_1_top_a,2026-12-23,aa25c28,syrk_top,place,149268,96444.3,82.86,-164.2,-8521.0,18.3,,,first stitch: 44 chains of 596-597; scan paths still in functional setup; util includes macros
scan_1_top_b,2026-12-23,aa25c28,syrk_top,place,149540,96593.2,82.98,-4.1,-6.6,16.0,,,scan paths out of functional setup; scan_en still buffered by repair (1164 ps slew); util includes macros
scan_1_tile,2026-12-23,6737e31,syrk_tile,place,30503,4760.7,69.65,0.0,0.0,17.6,,,with the scan commits of scan_1: 12 chains of 448 and the scan_en tree; shift check passes
scan_1_top_nochains,2026-12-23,6737e31,syrk_top,place,152639,96998.1,72.40,-42.8,-73.5,18.3,,,stitch step left out for comparison; worst at op_ready from rst_n; util includes macros
scan_1_top,2026-12-23,6737e31,syrk_top,place,154602,97321.5,72.64,-48.7,-96.5,18.0,,,with the scan commits of scan_1: 44 chains of 595-596 and 3 lockups; worst at op_ready from rst_n; util includes macros
flat_timing_1,2026-12-23,0753f8d,syrk_top,route,186878,99921.0,74.58,-40.6,,-1.4,,294,flat with the routed tile in each copy (make flat-timing at 4d246cb); func SS; boundary -4.1 in and -10.8 out; abstract within 1.2 ps; shift -1211.6 setup and -186.9 hold at SS
power_ratio_1,2026-12-23,0753f8d,syrk_top,route,186878,99921.0,74.58,,,,,294,standard cells at TT; full 412.340 mW; quarter 119.085 mW (28.9%); idle 12.011 mW (2.9%); SRAMs left out (about 132 mW)
top_gating,2026-12-23,d136a48,syrk_top,place,151805,97233.2,72.58,-13.8,-13.8,17.1,,,96.4% of flops behind a clock gate (25294 of 26236); reference without gating 150066 cells and +23.2 ps worst end; THREADS=4; ideal clocks; util as the place log reports
top_gating_final,2026-12-23,24a65e3,syrk_top,place,151021,97062.0,72.45,0.0,0.0,16.5,,,96.4% of flops behind a clock gate (25293 of 26236); worst end +27.0 ps; THREADS=4; ideal clocks; util as the place log reports
logic_1,2026-12-23,f85e3a0,syrk_top,final,172788,98877.8,73.80,-34.1,-405.4,1.8,,0,structure and crossings pass at both levels; THREADS=4; after the ECO stage
scan_1_top_si,2026-12-23,f85e3a0,syrk_top,place,150763,97060.5,72.45,0.0,0.0,18.3,,,SI paths timed again in the functional mode; scan_in out of setup only to clk; 44 chains and 3 lockups; early sign-off passes; util includes macros
top_route_3a,2026-12-23,aa25c28,syrk_top,grt,155595,97157.7,83.47,-458.4,-377080.0,-242.1,,,36 um strip; RVT clock tree at 80 ps; 20.6% of the die above capacity; THREADS=8
top_route_3b,2026-12-23,e0f6d7b,syrk_top,final,159217,97553.4,72.99,0.0,0.0,-3.8,,701,76 um strip; 12 um channels; SLVT tree at 60 ps; violations at the FP64 memories' pins
top_route_3c,2026-12-23,e0f6d7b+wt,syrk_top,final,160130,97764.3,73.15,-114.6,-8541.4,-3.4,,781,memory pin edges midway between M5 straps; violations at the unmirrored memories
top_route_3d,2026-12-23,4f7442b,syrk_top,final,160998,97538.6,72.98,-134.3,-9984.0,-7.9,,0,unmirrored memory pins half a track off M5; RTL of 8f20b28
top_route_3e,2026-12-23,6737e31,syrk_top,final,177872,99331.0,74.14,-3.1,-7.4,-5.1,,0,six-edge crossbar; clock gating; stitched scan; no ECO stage
top_route_3f,2026-12-23,01eca17,syrk_top,final,190116,100115.4,74.73,0.0,0.0,10.2,,0,ECO stage; test_mode repaired; synchronizers kept from repair
top_route_3g,2026-12-23,2b88d10,syrk_top,final,174568,99246.6,74.08,0.0,0.0,8.1,,0,falling-edge scan flops in mid-chain; the build that sign-off judged
tile_route_3_grt,2026-12-23,01eca17,syrk_tile,grt,31406,4827.8,70.63,0.0,0.0,7.1,48,,worst setup +15.2 ps; RTL with the tile control one edge ahead of the words (e0302fd)
tile_route_3,2026-12-23,01eca17,syrk_tile,route,31703,4850.1,70.95,0.0,0.0,9.7,,0,after the ECO stage (297 hold buffers); worst setup +18.2 ps; sign-off setup +19.5 ps and hold +9.3 ps; 25 sign-off checks pass and gatesim fails
top_route_3h,2026-12-23,9188e6e,syrk_top,final,172337,99119.6,73.98,0.0,0.0,9.0,,0,test_mode buffered; chains end on core flops; four M8 and M9 strap pairs a bump column; the build of the whole sign-off run
top_route_3i,2026-12-23,a17aeaf,syrk_top,final,169096,98843.7,74.06,0.0,0.0,8.9,,0,11.8 um channels; die 342.36 x 394.74 um
top_route_4a,2026-12-23,4bbf5b4+wt,syrk_top,final,175538,98994.5,74.17,-232.4,-232.8,9.1,,0,M9 bump plates and the denser M7 grid; an hclk lockup latch fed the TAP's first flop and failed setup at a 1.8 us common period; stopped before sign-off
top_route_4b_grt,2026-12-23,4e99b3e,syrk_top,grt,167989,98701.6,73.95,-59.8,-802.8,3.5,32,,scan domains of each clock in chains of their own; 5.0% of the die above 100% at global route
top_route_4b,2026-12-23,4e99b3e,syrk_top,final,172243,99042.3,74.21,0.0,0.0,8.8,,0,after the ECO stage; its sign-off run was stopped for the build of 2ecb9da
top_route_4c_grt,2026-12-23,2ecb9da,syrk_top,grt,172119,98798.4,74.03,-64.1,-3435.6,0.8,11,,AHB reset hold by address-phase history; 5.6% of the die above 100% at global route
top_route_4c,2026-12-23,2ecb9da,syrk_top,final,176448,99133.4,74.28,0.0,0.0,5.5,,0,after the ECO stage; the build of the whole sign-off run
top_floorplan_fp1_grt,2026-12-23,271cccd,syrk_top,grt,179046,99622.1,68.24,0.0,0.0,-2.2,5,,near-square 384.26 x 384.48 um with 66 um strip; 3.9% of the die above 100% at global route
top_floorplan_fp1,2026-12-23,271cccd,syrk_top,final,184716,100054.4,68.54,0.0,0.0,7.8,,0,after the ECO stage
top_floorplan_fp2,2026-12-23,e3f100e,syrk_top,final,184719,100054.5,68.54,0.0,0.0,7.9,,0,bump grid centred; partial sign-off ended by out-of-memory kills
netlist_sim_3a,2026-12-23,2d8ec1f,syrk_top,final,176719,99401.0,74.48,-0.5,-0.6,-1.8,,0,scan outputs gated by test_mode (96 in the RTL and 44 at the stitch) but left unbuffered; setup and hold missed at u_slicer.beat_q from op_data
netlist_sim_3,2026-12-23,c79ac7a,syrk_top,final,177016,99730.3,74.72,0.0,0.0,10.2,,0,as netlist_sim_3a with a kept buffer on every scan output; every output known in the four-state check
top_clock_1_grt,2026-12-23,a1fa7bf,syrk_top,grt,173508,99595.3,74.62,-20.1,-2104.0,-6.6,42,,SRAM clock pins left on the tree; leaves at 50 ps and 70 um between tree cells; scan_en built after the tree; 6.1% of the die above 100% at global route
top_clock_1,2026-12-23,a1fa7bf,syrk_top,final,179869,100097.3,75.00,-2.7,-16.0,5.6,,0,after the ECO stage; sign-off of clocks electrical and slack: setup at SS -4.6 ps on op_data to u_slicer.beat_q and hold at FF +4.9 ps
power_ratio_2,2026-12-23,2ecb9da,syrk_top,final,,,,,,,,,netlist simulation at TT with both SPEFs; cells full 219.260 mW quarter 68.244 mW idle 11.968 mW; SRAMs by chip enable 28.401 / 13.878 / 5.800 mW; idle 5.5% of cells; quarter 33.2% whole (31.1% cells)
top_candidate_1_grt,2026-12-23,869c174,syrk_top,grt,168108,98724.2,67.63,-25.9,-169.2,0.8,,,near-square floorplan with SRAMs on the tree, scan_en after it, gated scan outputs and sign-off port timing in the ECO stage; 4.0% of the die above 100%
top_candidate_1,2026-12-23,869c174,syrk_top,final,173863,99179.5,67.94,0.0,0.0,6.1,,0,first candidate; its sign-off read setup -1.5 ps at SS and failed the early exceptions check on a false path that matches no path
top_release_1_grt,2026-12-23,073c7b6,syrk_top,grt,166532,98549.8,67.51,-24.2,-1437.4,0.8,,,the same flow without the scan output false path
top_release_1,2026-12-23,073c7b6,syrk_top,final,172533,99022.5,67.83,-18.7,-352.2,4.1,,0,scan output false path dropped; synthesis changed and the slicer's input window fell to -18.7 ps; the build of the whole sign-off runs
top_closure_base,2026-12-24,58b3efb,syrk_top,final,172533,99022.5,67.83,-18.7,-352.2,4.1,,0,main's flow rebuilt from a clean folder; repeats the release build; sign-off --only ir read VDD 2.046% as before
top_closure_c1,2026-12-24,58b3efb+wt,syrk_top,final,175465,99100.5,67.89,0.0,0.0,7.9,,0,every top hold buffer SLVT and scan-output buffers at their pins; setup +4.9 ps on u_slicer.beat_q; SLVT 22.3%; sign-off func SS setup +5.19 ps and slew 0.204 ns worst
top_closure_c2,2026-12-24,58b3efb+wt,syrk_top,final,172957,99194.9,67.95,-7.9,-33.8,5.2,,0,c1 with M7 straps over the register files; SLVT 24.8%; the IR trial of those straps read 2.59%
top_closure_c4,2026-12-24,58b3efb+wt,syrk_top,final,,,,-6.7,-38.3,2.2,,152,port hold step of SLVT buffers with main's hold repair and M8 pairs at 5.0 um in the grid stage; clock tree 130 ps deeper; 152 M8 spacing faults
top_closure_c5,2026-12-24,58b3efb+wt,syrk_top,final,175465,99100.5,67.89,0.0,0.0,7.5,,152,c1 with the grid laid again after routing at M8 pairs of 5.0 um; 152 M8 spacing faults
top_closure_c6,2026-12-24,a40eb1f,syrk_top,final,175465,99100.5,67.89,0.0,0.0,7.9,,0,c1 with the grid laid again after routing at M8 pairs of 5.6 um; setup +4.6 ps on u_slicer.beat_q; the build of the whole sign-off run
release_1,2026-12-24,3a8d28c,syrk_top,final,175465,99100.5,67.89,0.0,0.0,7.9,,0,make signoff from a clean checkout: tile and top SIGNOFF PASS (top with --record; setup +7.6 ps SS, hold +8.1 ps FF); 17 of 17 steps passed; tile --release PASS
release_1_bars,2026-12-24,8738fe1,syrk_top,final,175465,99100.5,67.89,0.0,0.0,7.9,,0,signoff run --release on the release build of 3a8d28c: top SIGNOFF PASS (30 checks; record 19 of 19 equal; 10,012 s); tile --release PASS again
mutants_2_function3,2026-12-24,78a92b2,syrk_top,final,175465,99100.5,67.89,0.0,0.0,7.9,,0,release build made again from a clean clone (routed DEF equal); signoff --only design bench gatesim coverage mutants: 5 PASS (gatesim 24 of 24; mutants 28 of 30 all and 18 of 20 control caught); SIGNOFF PARTIAL
release_1_bars2,2026-12-24,f2a68ec,syrk_top,final,175465,99100.5,67.89,0.0,0.0,7.9,,0,signoff run --release on the release build made again at 78a92b2 (routed DEF equal) with the bench of 78a92b2: top SIGNOFF PASS (30 checks; record 19 of 19 equal; gatesim 24 of 24; mutants 28/30 and 18/20; 11,539 s); tile --release PASS (28 checks)
engine_abstract_1,2026-12-25,3bdb8e9,syrk_top,abstract,175465,99100.5,67.89,,,,,,engine LEF and Liberty views (SS TT FF) from the release build with the sign-off SPEF of top_release2; check-abstract-top passed: LEF pins and layers equal to the DEF; wrapper slack against sign-off within 2.4 ps on clk outputs and +28.3 ps setup (SS) and +17.6 ps hold (FF) on clk inputs
eco_bench_1_synth,2026-12-25,27198ed,syrk_top,synth,91260,70975.0,,-549.4,-765528.5,,,,synthesis of the ECO 1 patched RTL by hand (tools/synth.tcl; release tile slow view; THREADS=2); ideal clocks and fan-out wires; worst path in clk at an unbuffered slicer fan-out net left to layout (release synthesis -462.0 in the scheduler); hclk count path +252.8 ps; 26280 registers
mutants_3,2026-12-25,3a01ece,syrk_top,rtl,,,,,,,,,scripts/run_bench.sh with the tile clock and bank enable checks: 11 of 11 pass; on the release run's mutated top 12 of 12 runs pass without a mutant and fail mutant 30 (12 runs) and mutant 92 (bist and bist_fault); signoff --only design bench: 2 PASS with the sign-off bench unchanged
power_ratio_4,2026-12-25,a40a919,syrk_top,final,,,,,,,,,netlist simulation at TT on the release build; unknown start cells full 215.772 quarter 67.113 idle 12.592 mW (idle 5.8% quarter 33.2%); known start seed 1 215.867 / 67.976 / 12.758 (5.9% / 33.5%); seed 2 215.855 / 68.003 / 12.758 (5.9% / 33.5%); unknown netlist nets 0 with a known start
mutants_proof_1,2026-12-25,e8a8581,syrk_top,rtl,,,,,,,,,make mutant-proofs items: 98 proved at the mirror (14.7 s) and the FP64 descriptor path; scheduler guarantee undecided (1200 s); 12 counterexample at its cut in scan mode and undecided in func mode (1200 s); three bad-input checks give counterexamples; neither mutant proved
eco_bench_2,2026-12-25,d89e491,syrk_top,rtl,,,,,,,,,ECO 1 bench patch on the patched RTL: 12 of 12 runs of designs/syrk_top_eco.json pass with the coalescing checks in the AHB run (53 us simulated); on release 1.0 RTL every run fails at the ID; two faults planted in the count caught by the meeting trials; +test=panel_ends fails (closest res_last pair 34 clk cycles apart)
eco_1a,2026-12-25,dadc3c8,syrk_top,eco,175908,99157.6,67.92,0.0,0.0,8.2,,0,ECO 1 on the routed 1.0 top (rtl.patch of 0739b66); flow's extraction; 606 cells added; 163 removed; none moved; signoff --only frozen slack electrical routing: frozen PASS; slack PASS (setup +4.5 ps at SS; hold +7.4 ps at FF); electrical FAIL (slew 393 ps at eco1_cell_118/B at SS; 27 AHB inputs read ahead of their port buffers); routing not finished (runs/eco_1.rst)
eco_1b,2026-12-25,07b46dc,syrk_top,eco,175963,99161.6,67.93,0.0,0.0,8.2,,0,ECO 1 with the patch's 1.0 nets free for buffers; flow's extraction; 661 cells added; 163 removed; none moved; flow's slew; capacitance and fanout report: 0 violations; same DEF twice at THREADS=8; AHB inputs still read ahead of their port buffers; not judged by sign-off
eco_1c,2026-12-25,b719f97,syrk_top,eco,175948,99160.5,67.93,0.0,0.0,8.2,,0,ECO 1 with the AHB inputs read behind their port buffers; flow's extraction; 645 cells added; 162 removed; none moved; 0 slew; capacitance and fanout violations; not judged by sign-off
ci_da4621f,2026-12-25,da4621f,syrk_top_eco,final,175948,99160.5,67.93,0.0,0.0,8.2,,0,.ci/run on a clean clone: 37 of 37 steps passed in 35.5 min; routed top DEF a00cd28a (release 1.0); ECO DEF 454d370e (run 1c)
eco_1d,2026-12-25,6358146,syrk_top,eco,175927,99158.8,67.92,0.0,0.0,8.2,,0,ECO 1 with kept registers moved to the clock gates of their names in the patched synthesis and cones that read an added register copied; flow's extraction; 631 cells added; 169 removed; none moved; 2 clock pins moved; 0 slew; capacitance and fanout violations; scan-check-eco PASS; equiv-eco FAIL (synthesis step EQUIVALENT; netlist step 2 points: data of u_regs.u_ahb.data_valid and data_error); not judged by sign-off
ci_6e8749c,2026-12-25,6e8749c,syrk_top_eco,final,175927,99158.8,67.92,0.0,0.0,8.2,,0,.ci/run on a clean clone: 37 of 37 steps passed in 37.2 min; routed top DEF a00cd28a (release 1.0); ECO DEF 504bc404 (run 1d)
mend_m1,2026-12-25,110ca67,syrk_top,eco,177466,99672.3,68.28,0.0,0.0,8.1,,0,port mends with HREADYOUT from the fabric synchronizer's first stage; release flow; SLVT 26.6% over the 25% limit (7357 SLVT hold buffers in the ECO stage)
mend_m2,2026-12-25,ca43312,syrk_top,eco,177466,99672.3,68.28,0.0,0.0,8.1,,0,m1 with SLVT hold buffers of 40 ps or more setup slack swapped to RVT (4877) down to 23.5%; DEF 10adb73a; sign-off crossings failed on the first stage feeding the AHB outputs and the response register
mend_m3,2026-12-25,52d2e94,syrk_top,eco,178823,99846.3,68.40,-29.0,-784.7,10.4,,0,HREADYOUT from hresetn's gates (RTL 60fe1d8); op_ready -29.0 ps and operand inputs -12.0 ps; signoff --only crossings on its synthesis failed on hresetn's gates
mend_m4,2026-12-25,242f261,syrk_top,eco,178365,99638.3,68.25,0.0,0.0,6.1,,0,HREADYOUT from the synchronized fabric reset outside a held transfer (RTL 8ae065e); 7844 hold buffers to RVT; SLVT 23.5%; setup +0.3 ps at u_slicer.beat_q[203]; DEF 71bd32c1; same DEF in CI of 752c627
signoff_m4,2026-12-25,cda055b,syrk_top,signoff,178365,99638.3,68.25,0.4,,6.7,,,whole sign-off run of m4 with --record at -j 10 in 11413 s: SIGNOFF FAIL; 27 passed; electrical failed (7 pins of the inverted test_mode net up to 0.638 ns slew at SS against 0.32); levels failed (tile run older than the top RTL changes); setup +0.4 ps at SS and hold +6.7 ps at FF on the operand inputs; IR VDD 1.80% VSS 1.53%; 1.25 times 2.476% and 2.122%
m5_trial,2026-12-25,cda055b+wt,syrk_top,eco,178385,99639.7,68.25,0.0,0.0,6.1,,0,m4 with the test_mode tree repaired on the routed wires in the ECO stage with every other net and cell kept (20 buffers in 11 nets; 11 resized); not committed; signoff --only electrical: func sessions no slew violation (0.214 ns worst at SS); setup +0.9 ps at SS; shift and bist sessions not ended
mend_m5,2026-12-26,ec8a178,syrk_top,eco,178385,99639.7,68.25,0.0,0.0,6.1,,0,m4 with the test_mode tree repaired on the routed wires in the ECO stage with every other net and cell held (20 buffers in 11 nets; 11 resized); 7848 hold buffers to RVT; SLVT 23.5%; setup +0.25 ps at u_slicer.beat_q[203]; DEF a401f040
signoff_m5,2026-12-26,ec8a178,syrk_top,signoff,178385,99639.7,68.25,0.9,,6.2,,,whole sign-off run of m5 (configuration cda055b) with --record at -j 10 in 13280 s after the tile release-bar run again: SIGNOFF PASS; 29 passed; setup +0.9 ps at SS and hold +6.2 ps at FF on the operand inputs; worst slew 0.214 ns at SS; IR VDD 1.80% VSS 1.53%; 1.25 times 2.476% and 2.122%; CI of ec8a178 32/32 in 52.9 min with the same DEF
