run,date,commit,level,stage,cells,area_um2,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,notes
tile_adders_fa,2026-12-22,720a533+wt,syrk_tile,synth,22027,3634.9,,-79.0,-13268.9,,,,FAx1 allowed; tile RTL from the working tree with uncommitted edits; ideal clocks
tile_adders_nofa,2026-12-22,720a533+wt,syrk_tile,synth,28090,4197.6,,-40.3,,,,,FAx1 barred; same RTL as tile_adders_fa; ideal clocks
tile_cells_c3,2026-12-22,65e95bc,syrk_tile,synth,13522,2005.1,,-35.6,-1328.7,,,,C=3; SLVT 16.3%; ideal clocks
tile_cells_c4,2026-12-22,65e95bc,syrk_tile,synth,17764,2660.9,,-21.9,-538.3,,,,C=4; SLVT 18.6%; ideal clocks
tile_cells_c6,2026-12-22,65e95bc,syrk_tile,synth,26806,4000.3,,-58.5,-1588.4,,,,C=6; SLVT 23.0%; ideal clocks
tile_place_1,2026-12-22,65e95bc,syrk_tile,place,29362,4526.0,70.04,-1.3,-3.2,20.7,,,C=6; scan flops; ideal clocks at SS; SLVT 8.1% after repair
