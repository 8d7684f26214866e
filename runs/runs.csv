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
synth,,,,,,,rtlfix,b5ba340,register arrays mapped word by word; 69136 logic cells and 5228 buffers; signoff rtl passes on 1_synth.odb; rtl_names.rst
place,,,,,,,base,366d708,lane columns during global placement; lane cells 99.2 to 99.7% in their column; route_second.rst
cts,0.008,0.000,0.009,,,28385,base,a28cf7b,clock gate balance with 810 delay buffers; 2991 hold buffers; placement parasitics; route_second.rst
global_route,0.001,0.000,0.009,0,,28711,base,a28cf7b,381 more hold buffers; route_second.rst
route,,,,0,0,28711,base,a28cf7b,85 min detailed route; route_fix stage stopped (detailed route rerouted every net); route_second.rst
signoff,0.018,0.000,-0.005,0,0,28711,base,a28cf7b,whole sign-off with --record; fails hold (FF -3.9 ps on 7 macro inputs; SS -4.6 ps one scan hop) clock slew electrical slew; rtl passes; route_second.rst
cts,0.010,0.000,0.010,,,,base,a1db921,clock nets split (41 split and 8 drivers moved before the balance; 3 after); 1357 delay buffers; 2870 hold buffers; placement parasitics; route_third.rst
global_route,,,,0,,,base,a1db921,85 more hold buffers; macro clock pins with 23 ps extra hold uncertainty in the flow; route_third.rst
route,,,,0,0,,base,a1db921,84 min detailed route; route_third.rst
signoff,0.017,0.000,-0.002,0,0,,base,a1db921,whole sign-off before hold_swap; clocks and electrical pass; hold -2.3 ps at SS (scan_in[6]) and -0.08 ps at FF (one scan hop); route_third.rst
hold_swap,,,,,,,base,e3d41dd,3 capture flops LVT to RVT; first version lost 10 wires in the GDS (extraction rewrote wires) and was replaced; route_third.rst
eco_layout,,,,,,,eco,e3d41dd,40 cells added (5 flops) and 1 removed; incremental detailed route stopped on DRT-1231 in its third pass (590 violations); route_third.rst
signoff,0.017,0.000,0.002,0,,,base,e3d41dd,whole sign-off after hold_swap with --record at -j 1; 24 checks reported all PASS (slack clocks electrical lvs included); drc gatesim mutants goals record not reported when the records were written; route_third.rst
signoff,0.017,0.000,0.002,0,0,,base,fbb676b,make signoff-level LEVEL=spmm SIGNOFF_FLAGS=--record at -j 8 on the final database of flow commit e3d41dd; SIGNOFF PASS 28 passed; own scripts 6 of 6 pass; runs/signoff.csv written; route_third.rst
eco_route_probe,,,,,565,,base,a95e1ca,incremental detailed route on the unchanged base final layout (two passes): 565 spacing markers both passes all on tree nets with the non-default rule; eco_first.rst
eco_layout,,,,0,0,,eco,141164d,incremental detailed route with the tree's non-default rule off: 123 25 27 0 violations in 18.5 min; 40 cells added (5 flops) 1 removed; disturbed 41 of 250; eco_first.rst
signoff,0.017,0.000,0.003,0,0,,eco,141164d,make signoff-level LEVEL=spmm_eco SIGNOFF_FLAGS=--record at -j 8; SIGNOFF PASS 29 passed (frozen included); own scripts 6 of 6 pass; eco_first.rst
release,0.017,0.000,0.002,0,0,,base,01782ae,signoff run signoff/spmm.toml --release -j 7: SIGNOFF PASS 29 passed; record 18 of 18; doc/release.rst
release,0.017,0.000,0.003,0,0,,eco,01782ae,signoff run signoff/spmm_eco.toml --release -j 7: SIGNOFF PASS 30 passed; record 19 of 19; doc/release.rst
place,0.040,0.000,,,,,base,5594a82,spare islands after global placement: 36 islands and 732 spare cells (SDFHx4 flops); three earlier placements stopped (ODB-0369; RSZ-3006; DPL-0033 after repair sized SDFHx1 spares up); ideal clocks; spares_first.rst
cts,0.001,0.000,0.009,,,,base,5594a82,clock split and balance (1418 delay buffers); 44 spare flops on ungated leaves; placement parasitics; spares_first.rst
global_route,,,,0,,,base,5594a82,0 overflow; spares_first.rst
route,,,,0,0,,base,5594a82,110 min detailed route at 34 GB: 27054 3962 2893 101 8 0 violations; hold swap found nothing to swap; spares_first.rst
signoff,0.023,0.000,0.002,0,0,,base,8c2b710,make signoff-level LEVEL=spmm SIGNOFF_FLAGS=--record at -j 8 (26 min): SIGNOFF PASS 28 passed; own scripts 7 of 7 pass (spares included); spares_first.rst
eco_layout,,,,0,0,,eco,8c2b710,metal-only: patch mapped onto 56 spares (51 gates and 5 flops) and 1 cell retired; 93 nets touched; detailed route 87 0 violations in 23 min at 35.7 GB; 0 instances disturbed; fill unchanged; eco_metal.rst
signoff,0.023,0.000,0.003,0,0,,eco,8c2b710,make signoff-level LEVEL=spmm_eco SIGNOFF_FLAGS=--record at -j 8: SIGNOFF PASS 29 passed (frozen with base_layers and placement: 0 changes; nets_rerouted 380); own scripts 7 of 7 pass; eco_metal.rst
release,0.023,0.000,0.002,0,0,,base,cdb888f,make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release from a clean checkout (3 h 40 min for both levels): SIGNOFF PASS 29 passed; record 18 of 18; own scripts pass (8 of 8 steps); databases equal to spares_first; release_1_1.rst
release,0.023,0.000,0.003,0,0,,eco,cdb888f,same make signoff: SIGNOFF PASS 30 passed; record 19 of 19; frozen 0 changes; 0 instances disturbed; nets_rerouted 380; own scripts pass (8 of 8 steps); release_1_1.rst
drc_draws,,,,,0,,base,cdb888f,signoff --only drc --seed 11 12 13 14: 4 of 4 PASS with 0 violations on 114 of 567 windows each; release_1_1.rst
drc_draws,,,,,0,,eco,cdb888f,signoff --only drc --seed 11 12 13 14: 4 of 4 PASS with 0 violations on 114 of 567 windows each; release_1_1.rst
unit_synth,,,,,,,fma_lane_d6,7173d12,make grade-unit-timing at 1.0 ns: lane worst register input 758.6 ps against 704 (rtl/ 819.6 to 829.8); 24802 cells; LVT and RVT only; grade_trial.rst
synth,,,,,,30563,1ghz,7173d12,spmm_1ghz FMA_DEPTH 6 at 1.0 GHz; 88710 logic cells and 6906 buffers; die 214.812 x 279.180 um at 51.9%; grade_trial.rst
place,-0.304,-120.568,,,,,1ghz,7173d12,spmm_1ghz placed with no timing-driven buffers kept; ideal clocks; setup repair on a copy gives +0.000 (0.037 ps) and 0 failing endpoints; grade_trial.rst
cts,0.000,0.000,,,,,1ghz,7173d12,spmm_1ghz: -377.1 ps before repair (228 ps setup skew into y store clock gates); +0.048 ps after; 3526 hold buffers; grade_first_pass.rst
grt,0.000,0.000,,0,,,1ghz,7173d12,spmm_1ghz: -78.7 ps before repair and +0.026 ps after; 0 overflow; 82 hold buffers; grade_first_pass.rst
final,,,,0,0,,base,7173d12,make final NUM_CORES=8 of the 850 MHz base from this tree: 6_final.odb sha256 77e307a9 as recorded for release 1.1; detailed route 99 min peaking at 32.9 GiB with 27054 3962 2893 101 8 0 violations; grade_trial.rst
route,,,,0,0,,1ghz,7173d12,spmm_1ghz detailed route 116.6 min at 38.1 GiB peak: 32237 5439 4086 142 6 0 violations; 3 hold swaps to RVT; grade_first_pass.rst
final,-0.003,-0.005,,0,0,,1ghz,7173d12,spmm_1ghz final report (extracted): -3.38 ps on a reg_clk to clk crossing under set_max_delay; grade_first_pass.rst
signoff,-0.003,-0.005,-0.002,0,0,59971,1ghz,de59880,make signoff-level LEVEL=spmm_1ghz at -j 8 (34 min): SIGNOFF FAIL 27 passed; failed slack (setup -3.4 ps on 2 endpoints and hold -1.5 ps on 1) and record (no row yet); own scripts pass but spares (184 cells over 40 um); clock 539.6 ps mean and 99.1 ps skew at SS; power 120.1 mW; grade_first_pass.rst
