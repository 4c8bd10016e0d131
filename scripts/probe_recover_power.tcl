# Probe: what cell downsizing (repair_timing -recover_power) would save in the
# power windows of a final database, before any rerouting.
#
# Reads the final database with sign-off's parasitics (slow corner for timing,
# typical for power) and the per-pin activity that sign-off's power check wrote
# for each window, reports power at the typical corner, downsizes cells on paths
# with setup slack above the margin, and reports power again with the same
# activity. The resized cells keep their wires, so the figures are an estimate of
# what the change would give, not a layout.
#
# Environment:
#   DAU_DB         final database (the flow's eco/6_final.odb)
#   DAU_SLOW_SPEF  sign-off's slow-corner extraction of that database
#   DAU_TYP_SPEF   sign-off's typical-corner extraction (from its power check)
#   DAU_ACTIVITY   folder that holds power-WINDOW/activity/activity.tcl for the
#                  windows hash and workload (sign-off's power check folders)
#   DAU_SRAM_LIB   folder with the SRAM's run-time Liberty copies
#   DAU_ROOT       checkout (for constraints/dau_func.sdc)
#   DAU_PERCENT    share of positive-slack paths to downsize (0 to 100)
#   DAU_MARGIN     setup slack that downsizing keeps (ns)
# Prints "POWER <before|after> <window>" followed by report_power's table.

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
foreach name {DAU_DB DAU_SLOW_SPEF DAU_TYP_SPEF DAU_ACTIVITY DAU_SRAM_LIB DAU_ROOT DAU_PERCENT DAU_MARGIN} {
    if {![info exists ::env($name)]} {
        error "probe_recover_power: $name is not set"
    }
}
foreach window {hash workload} {
    if {![file exists $::env(DAU_ACTIVITY)/power-$window/activity/activity.tcl]} {
        error "probe_recover_power: no activity for the $window window"
    }
}

define_corners slow typ
read_liberty -corner slow $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(DAU_SRAM_LIB)/${sram}_slow_1p08V_125C.lib
read_liberty -corner typ $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $::env(DAU_SRAM_LIB)/${sram}_typ_1p20V_25C.lib
read_db $::env(DAU_DB)
set ::clock_tree_built 1
source $::env(DAU_ROOT)/constraints/dau_func.sdc
read_spef -corner slow $::env(DAU_SLOW_SPEF)
read_spef -corner typ $::env(DAU_TYP_SPEF)

namespace eval ::so {}
proc report_windows {tag} {
    foreach window {hash workload} {
        array unset ::so::activity
        source $::env(DAU_ACTIVITY)/power-$window/activity/activity.tcl
        puts "POWER $tag $window"
        report_power -corner typ -digits 5
    }
}

report_windows before
report_worst_slack -max
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
repair_timing -recover_power $::env(DAU_PERCENT) -setup_margin $::env(DAU_MARGIN) -verbose
report_windows after
report_worst_slack -max
