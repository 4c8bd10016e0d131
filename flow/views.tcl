# Hand-off views, one corner per session

set corner $::env(DAU_CORNER)
set results $::env(DAU_RESULTS)
set views $::env(DAU_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $::env(DAU_WORK)/lib/${sram}_$sram_suffix.lib
read_db $results/6_final.odb
source $platform/setRC.tcl
read_spef $results/6_final.spef

set ::clock_tree_built 1
source $::env(DAU_ROOT)/constraints/dau_func.sdc

# Drop the port drivers, which write_timing_model would otherwise add to every arc
set_drive 0 [all_inputs]

puts "views: timing model at the $corner corner"
write_timing_model -library_name dau_top_$corner $views/dau_top_$corner.lib

if {$corner eq "slow"} {
    puts "views: abstract LEF, netlist and parasitics"
    write_abstract_lef -bloat_occupied_layers $views/dau_top.lef
    file copy -force $results/6_final.v $views/dau_top.v
    file copy -force $results/6_final.spef $views/dau_top.spef
}
