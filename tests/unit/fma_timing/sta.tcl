set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set out_dir $::env(OUT_DIR)

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $file
  }
}
read_verilog $out_dir/netlist.v
link_design $::env(TOP)

# core clock, ideal, with setup uncertainty and derate
create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_case_analysis 0 [get_ports -quiet test_enable]

# x values and seeds come from macro reads through muxes, and both are registered on arrival
set_input_delay 450 -clock clk [get_ports -quiet {in_x* seed_data*}]

# Synthesis leaves high-fanout nets unbuffered, which placement repairs anyway.
set_max_fanout 24 [current_design]
repair_design

report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1 > $out_dir/worst_path.txt
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end -digits 1 > $out_dir/endpoints.txt
report_tns -digits 1
report_wns -digits 1
