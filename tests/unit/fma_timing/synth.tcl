yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set rtl_dir $::env(RTL_DIR)
set top $::env(TOP)
set out_dir $::env(OUT_DIR)

set liberty_files {}
foreach vt $::env(VT_LIST) {
  lappend liberty_files $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_liberty [lindex $liberty_files 4]
set vt_tag [lindex $::env(VT_LIST) 0]

# flops map to DFFHQN, which has a scan twin
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $cell
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files

set sources [list $rtl_dir/spmm_pkg.sv $rtl_dir/clock_gate.sv]
lappend sources {*}[lsort [glob $rtl_dir/fp_*.sv]] {*}[lsort [glob $rtl_dir/fma_*.sv]]
read_slang --top $top {*}$::env(PARAMETERS) --ignore-assertions {*}$sources
hierarchy -check -top $top

synth -flatten -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire
dfflibmap -liberty $flop_liberty {*}$dont_use
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $handle "set_load 3.898"
close $handle

abc -D $::env(PERIOD_PS) -script $::env(ABC_SCRIPT) -constr $constraint_file \
  {*}[concat {*}[lmap file $liberty_files {list -liberty $file}]] {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
check -assert -mapped

tee -o $out_dir/stat.txt stat {*}[concat {*}[lmap file $liberty_files {list -liberty $file}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
