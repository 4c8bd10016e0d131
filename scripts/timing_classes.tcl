# Failing setup endpoints by class
#
#   DAU_STAGE=synth|place|grt|routed DAU_RESULTS=<flow results> DAU_ROOT=<checkout> DAU_WORK=<flow work>
#   DAU_JSON=<output> [DAU_SLACK_MAX=<ns, default 0>] [DAU_DB=<database> DAU_SPEF=<slow SPEF>, routed only]
#   FLOW_HOME=<flow> openroad -no_init -exit scripts/timing_classes.tcl
#
# Writes the worst path to every endpoint below the slack, at the slow corner with the flow
# SDC, as OpenSTA's JSON for scripts/timing_classes.py. synth: buffered, ideal clocks, no
# wires; place: ideal clocks, placement parasitics; grt: the route guides' parasitics.

set stage $::env(DAU_STAGE)
set results $::env(DAU_RESULTS)
set root $::env(DAU_ROOT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_64x64_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(DAU_WORK)/lib/${sram}_slow_1p08V_125C.lib
switch $stage {
    synth {
        set db $results/1_synth.odb
    }
    place {
        set db $results/3_place.odb
    }
    grt {
        set db $results/5_1_grt.odb
    }
    routed {
        set db $::env(DAU_DB)
    }
    default {
        puts "timing_classes: ERROR unknown stage $stage"
        exit 1
    }
}
if {![file exists $db]} {
    puts "timing_classes: ERROR no $db"
    exit 1
}
read_db $db
source $root/flow/layer_rc.tcl
set ::clock_tree_built [expr {$stage ni {synth place}}]
source $root/constraints/dau_flow.sdc
switch $stage {
    synth {
        # Buffer the wide fanouts as placement would, with wires of no length
        set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_sighold */sg13g2_slgcp*}]
        repair_design -buffer_gain 4.0
    }
    place {
        estimate_parasitics -placement
    }
    grt {
        read_guides $results/route.guide
        estimate_parasitics -global_routing
    }
    routed {
        read_spef $::env(DAU_SPEF)
    }
}

# Every endpoint with negative setup slack, its worst path in JSON, for
# scripts/timing_classes.py to sort into classes
set json $::env(DAU_JSON)
puts [format "timing_classes: %s stage, %s, setup WNS %.3f ns, TNS %.3f ns, %d endpoints" $stage \
    [file tail $db] [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
sta::redirect_file_begin $json
set slack_max [expr {[info exists ::env(DAU_SLACK_MAX)] ? $::env(DAU_SLACK_MAX) : 0.0}]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max -format json
sta::redirect_file_end
puts "timing_classes: paths written to $json"
