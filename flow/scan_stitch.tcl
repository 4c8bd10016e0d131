# Scan chains by location

source $::env(DAU_FLOW)/scan_common.tcl

set block [ord::get_db_block]

# The channel sides of the SRAM wrappers' nets are dont_touch (flow/stack_nets.tcl), and
# the database refuses new pins on them: lift the mark while stitching
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
    }
}

# Sort scan flops by clock
set domains [dict create]
set chains_of [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![dau_is_flop $inst]} {
        continue
    }
    set clock [dau_clock_domain $inst]
    dict set domains [$inst getName] $clock
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {![dict exists $chains_of $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', not from core_clk or ring_clk"
    }
    dict lappend chains_of $clock $inst
}

# Order flops in a snake of 20 um rows, from the south edge up
proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / 20000}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Split the core flops into eight slices by x
set core [dict get $chains_of core_clk]
set by_x {}
foreach inst $core {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set chains {}
set count [llength $by_x]
for {set k 0} {$k < 8} {incr k} {
    set first [expr {$k * $count / 8}]
    set last [expr {($k + 1) * $count / 8 - 1}]
    set slice {}
    foreach item [lrange $by_x $first $last] {
        lappend slice [lindex $item 1]
    }
    lappend chains [snake $slice]
}
lappend chains [snake [dict get $chains_of ring_clk]]

proc output_net {inst} {
    set block [ord::get_db_block]
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc add_buffer {name location from to} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $to
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Remove the tie, and the buffer after it, that held scan_out low
proc remove_constant {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
        odb::dbInst_destroy $inst
        return
    }
    if {![regexp {^sg13g2_buf_} $master]} {
        error "scan: scan_out is driven by [$inst getName] ($master), not by a constant"
    }
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    foreach driver [dau_drivers $net] {
        remove_constant [$driver getInst]
    }
    odb::dbNet_destroy $net
}

# Whether a flop sits in a wrapper channel, whose clock comes late through a
# stack-end buffer
source $::env(DAU_FLOW)/stack_nets.tcl
set zones [dau_stack_zones]

proc in_channel {zones inst} {
    lassign [$inst getLocation] x y
    if {$x < [dict get $zones x0] || $x > [dict get $zones x1]} {
        return 0
    }
    dict for {wrapper span} [dict get $zones channels] {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# Registers on functional port paths. Their clocks stay as built, since sign-off holds
# every port register within 0.5 ns of the mean, while flow/useful_skew.tcl may move
# the others' clocks by up to 0.9 ns.
set functional_ports {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {core_clk ring_clk core_rst_n ring_rst_n test_mode scan_en} && ![string match scan_in* $name]} {
        lappend functional_ports $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend outputs $port
    }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $functional_ports -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
        dict set port_registers [string map {\\ {}} [get_full_name [$pin instance]]] 1
    }
}
puts "scan: [dict size $port_registers] registers on functional port paths"

# Whether a flop may end a chain: outside the channels, and not a synchronizer's first
# stage at the chain's end
proc end_choice {zones inst port_registers} {
    if {[in_channel $zones $inst]} {
        return 0
    }
    expr {[dict exists $port_registers [string map {\\ {}} [$inst getName]]] ? 2 : 1}
}

# Index of the best end flop of a list: the port register nearest the list's first flop,
# else the first flop outside the channels
proc pick_end {insts zones port_registers domains tail} {
    lassign [[lindex $insts 0] getLocation] x0 y0
    set best -1
    set best_distance 0
    set fallback -1
    set i 0
    foreach inst $insts {
        if {!$tail || ![dau_is_first_stage $inst $domains]} {
            set choice [end_choice $zones $inst $port_registers]
            if {$choice >= 1 && $fallback < 0} {
                set fallback $i
            }
            if {$choice == 2} {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
        }
        incr i
    }
    expr {$best >= 0 ? $best : $fallback}
}

for {set k 0} {$k < 9} {incr k} {
    set chain [lindex $chains $k]
    if {![llength $chain]} {
        error "scan: chain $k is empty"
    }

    # Start and end the chain on port registers in the band, since its first and last
    # flops are timed against the scan ports
    set first [pick_end $chain $zones $port_registers $domains 0]
    if {$first < 0} {
        error "scan: chain $k has no flop to start on outside the channels"
    }
    if {$first > 0} {
        set head [lindex $chain $first]
        set chain [concat [list $head] [lreplace $chain $first $first]]
    }
    set from_end [pick_end [lreverse [lrange $chain 1 end]] $zones $port_registers $domains 1]
    if {$from_end < 0} {
        error "scan: chain $k has no flop to end on outside the channels"
    }
    set end [expr {[llength $chain] - 1 - $from_end}]
    if {$end != [llength $chain] - 1} {
        set last [lindex $chain $end]
        set chain [concat [lreplace $chain $end $end] [list $last]]
    }
    foreach {role inst} [list starts [lindex $chain 0] ends [lindex $chain end]] {
        set kind [expr {[end_choice $zones $inst $port_registers] == 2 ? "a port register" : "no port register"}]
        puts "scan: chain $k $role on [$inst getName], $kind"
    }

    # Buffer scan_in into the first flop
    set port [$block findBTerm "scan_in\[$k\]"]
    set head [lindex $chain 0]
    set net [odb::dbNet_create $block "scan_chain_${k}_in"]
    add_buffer "scan_in_buffer_$k" [$head getLocation] [$port getNet] $net
    [dau_scan_input $head] connect $net

    # Link each flop's output to the next one's scan input
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set previous [lindex $chain [expr {$i - 1}]]
        [dau_scan_input [lindex $chain $i]] connect [output_net $previous]
    }

    # Replace the tie on scan_out with a buffer from the last flop
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    set loads 0
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        set old [odb::dbNet_create $block "scan_chain_${k}_out"]
        $port connect $old
    } else {
        foreach driver [dau_drivers $old] {
            remove_constant [$driver getInst]
        }
    }
    set tail [lindex $chain end]
    add_buffer "scan_out_buffer_$k" [$tail getLocation] [output_net $tail] $old

    set clock [dict get $domains [$head getName]]
    puts [format "scan: chain %d on %s, %d flops, from %s to %s" \
        $k $clock [llength $chain] [$head getName] [$tail getName]]
}

foreach net $held {
    $net setDoNotTouch 1
}

# Chains that enter or leave a closed wrapper channel get a buffer beyond a stack end
dau_split_stack_nets PLACED scan 0

global_connect
