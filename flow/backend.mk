# clock tree
export PRE_CTS_TCL = $(SPMM_ROOT)/flow/hooks/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SPMM_ROOT)/flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# finishing
export PRE_FINAL_REPORT_TCL = $(SPMM_ROOT)/flow/hooks/pre_final_report.tcl
