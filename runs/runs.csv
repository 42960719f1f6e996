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
