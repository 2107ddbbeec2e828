run,date,design,outline_um,stage,cells,wns_core_clk_ps,wns_lnk_clk_ps,wns_hclk_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,record
standin_place,2026-12-19,stand-in,310x194,global placement,27929,69.8,-259.3,1579.6,-1273.0,19.7,0.099,not run,4443.9,40.8,8.2,
first_synthesis,2026-12-19,RTL,,synthesis,168858,2 (estimate),,,,,,,23191,,,first_synthesis.rst
base_floorplan,2026-12-19,RTL,310x194,floorplan,168858,,,,,,,,23506,72.5 (before scan),,outline_grown.rst
placed_400x250,2026-12-20,RTL,400x250,global placement,179675,-55.8,2235.2,1621.2,-2165.9,-5.3,0.0995,not run,27158.2,47.3,4.5,first_placement.rst
placed_400x250_b,2026-12-20,RTL (later),400x250,global placement,164345,-129.7,2109.4,1691.2,-4577.3,-5.3,,not run,24650.1,44.8,2.9,first_placement.rst
