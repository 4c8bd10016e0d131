# Activity-annotated power estimate of a placed database with its clock tree
#
# Used to judge a clock tree at the tree stage, before routing (runs/power.rst,
# runs/clock_tree.rst). It reads a database, the typical-corner Liberty and the func
# constraints, estimates wire parasitics from placement, and annotates the switching
# activity that a sign-off power run wrote for one window (its activity/activity.tcl,
# pin activity by name). Clock-tree buffers that the window's database did not have are
# given the activity of the net that drives them, from the clock port down through every
# buffer; a clock gate's output keeps the activity that the simulation gave it.
#
#   DAU_DB=<odb> DAU_ACTIVITY=<activity.tcl> DAU_ROOT=<checkout> DAU_WORK=<flow work folder> \
#       openroad -no_init -exit scripts/tree_power.tcl
#
# Prints one line a group (tree buffers, clock gates, flops, other cells) and the total, in
# mW, for standard cells. It stops with an error where an input is missing or a clock
# buffer is left without activity.

foreach var {DAU_DB DAU_ACTIVITY DAU_ROOT DAU_WORK} {
    if {![info exists ::env($var)] || ![file exists $::env($var)]} {
        puts "tree_power: ERROR $var is not set or does not exist"
        exit 1
    }
}
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
define_corners typ
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $::env(DAU_WORK)/lib/${sram}_typ_1p20V_25C.lib
read_db $::env(DAU_DB)
source $::env(DAU_ROOT)/flow/layer_rc.tcl
set ::clock_tree_built 1
source $::env(DAU_ROOT)/constraints/dau_func.sdc
estimate_parasitics -placement

namespace eval ::so {}
source $::env(DAU_ACTIVITY)

# Down the clock network from each clock port
set block [ord::get_db_block]
set propagated 0
foreach clock {core_clk ring_clk} {
    set port [get_ports $clock]
    set activity [lrange [get_property $port activity] 0 1]
    set queue [list [list [[$block findBTerm $clock] getNet] $activity]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net activity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set out [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
                foreach pin [list [$iterm getMTerm] [$out getMTerm]] {
                    sta::set_power_pin_activity [get_pins "$name/[$pin getName]"] {*}$activity
                }
                incr propagated
                set tree([string map {\\ {}} $name]) 1
                if {[$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $activity]
                }
            } elseif {[$inst findITerm GCLK] ne "NULL" && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
                set gclk [get_pins "$name/GCLK"]
                set gated [get_property $gclk activity]
                if {[lindex $gated 2] ne "user"} {
                    puts "tree_power: ERROR clock gate $name has no activity in the window"
                    exit 1
                }
                sta::set_power_pin_activity [get_pins "$name/CLK"] {*}$activity
                set out [[$inst findITerm GCLK] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [lrange $gated 0 1]]
                }
            } else {
                sta::set_power_pin_activity [get_pins "$name/[[$iterm getMTerm] getName]"] {*}$activity
            }
        }
    }
}
puts "tree_power: $propagated clock buffers given their driver's activity"

# Power by group
array set group {tree 0.0 gates 0.0 flops 0.0 other 0.0}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match RM_* $cell]} {
        continue
    }
    set total [lindex [sta::instance_power $inst $scene] 3]
    if {[string match *lgcp* $cell]} {
        set kind gates
    } elseif {[regexp {^sg13g2_s?df|^sg13g2_dl} $cell]} {
        set kind flops
    } elseif {[info exists tree([string map {\\ {}} [get_full_name $inst]])]} {
        set kind tree
    } else {
        set kind other
    }
    set group($kind) [expr {$group($kind) + $total}]
}
set sum 0.0
foreach kind {tree gates flops other} {
    puts [format "tree_power: %-6s %8.3f mW" $kind [expr {$group($kind) * 1e3}]]
    set sum [expr {$sum + $group($kind)}]
}
puts [format "tree_power: total  %8.3f mW" [expr {$sum * 1e3}]]
