stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,run,commit,note
synth,,,,,,26933,fma4,fd08684,FMA_DEPTH 4; 69199 logic cells and 5209 buffers; working-tree FMA edits; synth_cell_count.rst
synth,,,,,,27957,fma5,fd08684,FMA_DEPTH 5; 76251 logic cells and 5881 buffers; working-tree FMA edits; synth_cell_count.rst
synth,,,,,,29236,fma6,fd08684,FMA_DEPTH 6; 86427 logic cells and 6591 buffers; working-tree FMA edits; synth_cell_count.rst
place,0.029,0.000,,,,29019,base,243df5b,scan_en left unbuffered on 8968 SE pins; working-tree FMA edits; ideal clocks; place_base.rst
place,0.032,0.000,,,,28963,base,b2a1c7a,scan_en buffered under SPMM_SCAN_FREE; ideal clocks; place_base.rst
place,-0.022,-0.022,,,,28011,base,3411ec6,FMA_DEPTH 4; ideal clocks; one endpoint misses in lane 3; place_d4.rst
cts,0.004,0.000,0.010,,,,base,436c612,FMA_DEPTH 4; placement parasitics; 6350 hold buffers; macro clock buffers; route_first.rst
global_route,0.000,0.000,,0,,28849,base,436c612,repair at global route; route_first.rst
signoff,-0.007,-0.007,-0.005,0,0,28607,base,436c612,whole sign-off on the routed design; hold TNS -0.013 ns; fails slack clocks electrical rtl record; route_first.rst
