# the flow's constraints: the functional mode with the test ports left free
source $::env(SPMM_ROOT)/constraints/func_1ghz.sdc

# scan_en and test_mode are constants in func and are timed at 100 MHz in
# shift. The flow leaves them free, so that hold repair also covers the shift
# paths, and drops only their setup checks at the core clock.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]
