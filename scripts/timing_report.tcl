source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# an estimate of what the tree stage's setup repair reaches, ideal clocks
if {[info exists ::env(TIMING_REPAIR)] && $::env(TIMING_REPAIR)} {
  repair_timing_helper -setup
  estimate_parasitics -placement
}

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
puts [exec head -80 $report]

# every endpoint's worst path, for grouping by register
if {[info exists ::env(TIMING_ENDPOINTS)]} {
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(TIMING_ENDPOINTS)
}
