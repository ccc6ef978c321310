stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth,,,,,,3293.9,15138,"bank, first synthesis at 64 segments, 9019 registers (cell_counts.rst)"
place,-178.6,-6650.6,17.9,,,4460.9,17806,"bank, 64 segments, scan flops barred from sizing, scan_en in one cycle (bank_place_first.rst)"
place,73.8,0.0,16.0,,,4451.2,17800,"bank, 64 segments, scan flops sized, scan_en over ten cycles, setup repair after placement (bank_place_first.rst)"
place,88.4,0.0,15.1,,,3596.4,14271,"bank, 48 segments, count per segment"
place,44.5,0.0,12.4,,,4515.8,17630,"bank, 63 segments"
global_place,,,,,,,,"bank, first CI run, four checks failed (bank_ci_first.rst)"
place,61.6,0.0,10.7,,,4506.5,17744,"bank, 63 segments, outline 159.732 x 159.840, no port band"
place,-10.6,-10.6,12.6,,,4414.1,18002,"bank, 63 segments, port band fenced (bank_port_band.rst)"
place,66.0,0.0,12.6,,,4401.5,17461,"bank, 63 segments, port band, repair aimed 20 ps past the clock (bank_port_band.rst)"
place,106.5,0.0,9.0,,,4483.4,17535,"bank, 62 segments, count and outline (cell_counts.rst, bank_floorplan.rst)"
place,125.4,0.0,13.7,,,4529.7,18246,"bank, 64 segments, count (cell_counts.rst)"
place,83.0,0.0,10.9,,,4417.2,17472,"bank, 62 segments, outline 159.300 x 159.300, views written"
