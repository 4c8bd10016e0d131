# Implementation constraints

source $::env(DAU_ROOT)/constraints/dau_func.sdc

# Free the test controls
# With scan_en and test_mode left free, every repair step also sees the scan shift paths
# (Q to SCD) and the test reset muxes, so hold is repaired for shift along with the
# functional paths. Sign-off holds both pins by case analysis in each of its modes.
unset_case_analysis [get_ports {test_mode scan_en}]

# Both pins are static in every mode, and their input delay on core_clk would otherwise
# start paths into the ring_clk scan enables and reset muxes that no mode has.
set_false_path -from [get_ports {test_mode scan_en}]
