# What the ECO stage met and what it changed (runs/eco_stage.rst)
#
# Times the routed design before the ECO stage as that stage does (the three corners,
# the flow SDC and sign-off's own extraction, DAU_SIGNOFF_SPEF) and counts the violating
# endpoints, then compares the cells of the ECO stage's final database with the routed
# design's: added, removed and resized.
#
#   DAU_RESULTS=<flow results> DAU_ECO=<ECO results> DAU_SIGNOFF_SPEF=<parasitics folder>
#   DAU_WORK=<flow work> DAU_ROOT=<checkout> FLOW_HOME=<flow> openroad -no_init -exit scripts/eco_report.tcl

set results $::env(DAU_RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
foreach file [list $results/6_final.odb $::env(DAU_ECO)/6_final.odb] {
    if {![file exists $file]} {
        puts "eco_report: ERROR no $file"
        exit 1
    }
}
define_corners slow typ fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(DAU_WORK)/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $::env(DAU_WORK)/lib/${sram}_typ_1p20V_25C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(DAU_WORK)/lib/${sram}_fast_1p32V_m55C.lib
read_db $results/6_final.odb
source $::env(DAU_ROOT)/flow/layer_rc.tcl
set ::clock_tree_built 1
source $::env(DAU_ROOT)/constraints/dau_flow.sdc
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    set spef $::env(DAU_SIGNOFF_SPEF)/$name.spef
    if {![file exists $spef]} {
        puts "eco_report: ERROR no $spef"
        exit 1
    }
    read_spef -corner $corner $spef
}
puts [format "eco_report: entry setup %.3f ns, TNS %.3f ns, %d endpoints; hold %.3f ns, TNS %.3f ns, %d endpoints" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set count [dict size $before]

# The ECO stage's database in a second database object
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DAU_ECO)/6_final.odb
set added 0
set resized 0
set kept 0
set after [dict create]
set fill {^sg13g2_(fill|decap)}
foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set after $name 1
    if {[regexp $fill $master]} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $master} {
        incr resized
    } else {
        incr kept
    }
}
set removed 0
dict for {name master} $before {
    if {![regexp $fill $master] && ![dict exists $after $name]} {
        incr removed
    }
}
puts "eco_report: cells (fill aside) $kept unchanged, $added added, $resized resized, $removed removed"
