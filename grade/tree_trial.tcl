# clock tree trial on the placed grade: the tree builder alone, with the
# arguments in TREE_ARGS, before the flow's split, balance and repair
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)

clock_tree_synthesis {*}$::env(TREE_ARGS)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
write_db $::env(TREE_ODB)
