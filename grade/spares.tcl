# The base's spare stage (flow/hooks/spares.tcl) with the grade's plan, which
# adds the spare row across the FMA band (grade/spare_plan.py).
set handle [open $::env(SPMM_ROOT)/flow/hooks/spares.tcl]
set script [read $handle]
close $handle
set plan {$::env(SPMM_ROOT)/scripts/spare_plan.py}
if {[string first $plan $script] < 0} {
  utl::error FLW 1010 "spares: flow/hooks/spares.tcl no longer runs $plan"
}
eval [string map [list $plan {$::env(SPMM_ROOT)/grade/spare_plan.py}] $script]
