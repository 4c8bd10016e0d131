# Useful skew between clock branches
#
# The tree builder balances every gated branch to one latency. Where the worst path into
# a branch is short of time and the worst path out of it has time to spare, its clock
# is moved later by buffers behind its gate where the enable has slack to spare, else in
# front of the gate or of a register cluster's driver,
# and in the opposite case earlier, by tapping the balancing chain in front of it further
# up where the tree builder left one. Hold is repaired afterwards.

set ::dau_skew_buffer sg13g2_buf_2
set ::dau_skew_step 0.10
set ::dau_skew_limit 0.45
set ::dau_skew_target 0.20

# Registers that a clock net reaches through buffers only, and whether it reaches
# another clock gate
proc dau_branch_sinks {net} {
    set registers {}
    set gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lassign [dau_branch_sinks $out] more more_gates
                lappend registers {*}$more
                incr gates $more_gates
            }
        } elseif {[string match sg13g2_slgcp* [$master getName]]} {
            incr gates
        } elseif {[$master isSequential] && ![$master isBlock]} {
            lappend registers $inst
        }
    }
    list $registers $gates
}

# Branches: each clock gate that drives registers only, and each register tree that
# the tree builder hung below a gate beside its macros and gates (clkbuf_regs_*), and
# each register cluster of flow/clock_tree.tcl (ct_reg_*, ct_tap_*_regs)
proc dau_skew_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set entry [$inst findITerm CLK]
            set net [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(clkbuf_regs_|ct_reg_|ct_tap_.*_regs)} [$inst getName]]} {
            set entry [$inst findITerm A]
            set net [[$inst findITerm X] getNet]
        } else {
            continue
        }
        if {$net eq "NULL" || [$entry getNet] eq "NULL"} {
            continue
        }
        lassign [dau_branch_sinks $net] registers gates
        if {$gates == 0 && [llength $registers] > 0} {
            lappend branches [list $entry $registers]
        }
    }
    return $branches
}

# Data and output pins of every register, by instance name, for one pass
proc dau_register_pins {} {
    set pins [dict create]
    foreach name {D SCD Q} {
        foreach pin [get_pins -hierarchical */$name] {
            dict lappend pins [string map {\\ {}} [get_full_name [$pin instance]]] $name $pin
        }
    }
    return $pins
}

# Worst setup slack into and out of a branch's registers, and worst functional hold into them
proc dau_branch_slacks {registers pins} {
    set in 1e9
    set out 1e9
    set hold 1e9
    foreach inst $registers {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $pins $name]} {
            error "useful_skew: no timing pins for $name"
        }
        foreach {kind pin} [dict get $pins $name] {
            if {$kind eq "Q"} {
                set out [expr {min($out, [get_property $pin slack_max])}]
            } else {
                set in [expr {min($in, [get_property $pin slack_max])}]
            }
            # Hold on the scan path is repaired off the functional paths, so only D counts
            if {$kind eq "D"} {
                set hold [expr {min($hold, [get_property $pin slack_min])}]
            }
        }
    }
    list $in $out $hold
}

proc dau_iterm_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Delay a branch by buffers in front of its entry pin. With behind = 1 and a clock gate
# as the entry, the buffers go behind the gate instead, between its output and its
# loads, so that they switch only in the cycles in which the gate is open. The registers'
# clock moves the same, but the gate's own clock does not, so its enable gains nothing.
proc dau_delay_branch {entry count {behind 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::dau_skew_buffer]
    set gate [$entry getInst]
    lassign [$gate getLocation] x y
    set behind [expr {$behind && [$gate findITerm GCLK] ne "NULL" && [[$gate findITerm GCLK] getNet] ne "NULL"}]
    for {set i 0} {$i < $count} {incr i} {
        # Names left free by an earlier run of this step on the same design
        set name "skew_[incr ::dau_skew_count]"
        while {[$block findInst ${name}_buf] ne "NULL" || [$block findNet ${name}_clk] ne "NULL"} {
            set name "skew_[incr ::dau_skew_count]"
        }
        set buffer [odb::dbInst_create $block $master ${name}_buf]
        set delayed [odb::dbNet_create $block ${name}_clk]
        $delayed setSigType CLOCK
        if {$behind} {
            set net [[$gate findITerm GCLK] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $delayed
                }
            }
        } else {
            set net [$entry getNet]
            $entry disconnect
            $entry connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# Advance a branch by moving its entry up the chain of balancing buffers that feeds it.
# Returns the advance reached, in ns.
proc dau_advance_branch {entry amount} {
    set start [get_property [dau_iterm_pin $entry] arrival_max_rise]
    set wanted [expr {$start - $amount}]
    set net [$entry getNet]
    set best $net
    set best_arrival $start
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *delaybuf_* [$driver getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {[$net isDoNotTouch]} {
            break
        }
        set arrival [get_property [dau_iterm_pin [$driver findITerm A]] arrival_max_rise]
        if {$arrival < $wanted - 0.05} {
            break
        }
        set best $net
        set best_arrival $arrival
    }
    if {$best eq [$entry getNet]} {
        return 0.0
    }
    set old [$entry getNet]
    $entry disconnect
    $entry connect $best
    dau_remove_dead_buffers $old
    expr {$start - $best_arrival}
}

# Remove balancing buffers left without loads, from a net up its chain
proc dau_remove_dead_buffers {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match *delaybuf_* [$driver getName]]} {
            return
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Registers on paths from or to ports, scan ports included. Their clocks stay as built,
# because sign-off holds them within 0.5 ns of their mean arrival for the port budgets.
proc dau_port_registers {} {
    set control {core_clk ring_clk core_rst_n ring_rst_n test_mode scan_en}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $control} {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set registers [string map {\\ {}} [get_full_name [$pin instance]]] 1
    }
    return $registers
}

# Move each branch toward equal slack in and out, within the hold slack into it
proc dau_useful_skew {pass} {
    set moved 0
    set pins [dau_register_pins]
    set ports [dau_port_registers]
    foreach branch [dau_skew_branches] {
        lassign $branch entry registers
        set on_port 0
        foreach inst $registers {
            if {[dict exists $ports [string map {\\ {}} [$inst getName]]]} {
                set on_port 1
            }
        }
        if {$on_port} {
            continue
        }
        lassign [dau_branch_slacks $registers $pins] in out hold
        if {$in > 1e8 || $out > 1e8 || min($in, $out) >= $::dau_skew_target} {
            continue
        }
        set shift [expr {max(-$::dau_skew_limit, min($::dau_skew_limit, ($out - $in) / 2.0))}]
        set name [[$entry getInst] getName]
        if {$shift > 0} {
            set shift [expr {min($shift, $hold + 0.05)}]
            set count [expr {int(round($shift / $::dau_skew_step))}]
            if {$count < 1} {
                continue
            }
            # Behind the gate where its enable keeps the slack that the move would have given
            set behind 0
            set enable [get_pins -quiet $name/GATE]
            if {$enable ne "" && [get_property $enable slack_max] > $count * $::dau_skew_step + 0.10} {
                set behind 1
            }
            dau_delay_branch $entry $count $behind
            puts [format "useful_skew: pass %d, %-50s %3d registers, in %6.3f out %6.3f hold %6.3f: %d buffers later%s" \
                $pass $name [llength $registers] $in $out $hold $count [expr {$behind ? ", behind the gate" : ""}]]
            incr moved
        } elseif {$shift < -0.05} {
            set reached [dau_advance_branch $entry [expr {-$shift}]]
            if {$reached > 0} {
                puts [format "useful_skew: pass %d, %-50s %3d registers, in %6.3f out %6.3f: %.3f ns earlier" \
                    $pass $name [llength $registers] $in $out $reached]
                incr moved
            }
        }
    }
    return $moved
}

# Sign-off holds port registers within 0.5 ns of the mean arrival (with macros), and the
# port budgets count from the register nearest the mean arrival of all of the clock's
# registers. A branch that holds port registers and sits more than 0.3 ns off that mean
# is moved toward it: a late one up its balancing chain, an early one by buffers in front
# of its entry.
set ::dau_port_window 0.30

proc dau_center_port_branches {pass} {
    set ports [dau_port_registers]
    set zones [dau_stack_zones]
    set arrivals [dict create]
    set domains [dict create]
    set sums [dict create]
    set counts [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [[$pin instance] liberty_cell]
        if {$cell eq "" || ![regexp {^sg13g2_s?df} [get_name $cell]]} {
            continue
        }
        set name [string map {\\ {}} [get_full_name [$pin instance]]]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "useful_skew: [get_full_name $pin] has [llength $clocks] clocks"
        }
        set clock [get_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend sums $clock $arrival
        if {[dict exists $ports $name]} {
            dict set arrivals $name $arrival
            dict set domains $name $clock
            dict incr counts $clock
        }
    }
    if {[dict size $arrivals] == 0} {
        error "useful_skew: no port registers with a clock pin"
    }
    set means [dict create]
    dict for {clock values} $sums {
        dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "useful_skew: pass %d, %s, %d registers, %d on port paths, mean arrival %.3f ns" \
            $pass $clock [llength $values] [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}] \
            [dict get $means $clock]]
    }

    set moved 0
    foreach branch [dau_skew_branches] {
        lassign $branch entry registers
        set late -1e9
        set early 1e9
        foreach inst $registers {
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $arrivals $name]} {
                set offset [expr {[dict get $arrivals $name] - [dict get $means [dict get $domains $name]]}]
                set late [expr {max($late, $offset)}]
                set early [expr {min($early, $offset)}]
            }
        }
        if {$late < -1e8} {
            continue
        }
        set name [[$entry getInst] getName]
        # Gates in the wrapper channels and on their nets stay as built, because the
        # channels are full and a cell moved out of one takes its net over the macro
        if {[[$entry getNet] isDoNotTouch] || [dau_pin_zone $zones $entry] ne "outside"} {
            puts [format "useful_skew: pass %d, port branch %-40s %+.3f to %+.3f ns, in a wrapper channel, left" \
                $pass $name $early $late]
            continue
        }
        if {$late > $::dau_port_window} {
            set reached [dau_advance_branch $entry [expr {$late - 0.10}]]
            if {$reached == 0.0} {
                set reached [dau_lift_branch $entry]
            }
            puts [format "useful_skew: pass %d, port branch %-40s %+.3f to %+.3f ns: %.3f ns earlier" \
                $pass $name $early $late $reached]
            if {$reached > 0} {
                incr moved
            }
        } elseif {$early < -$::dau_port_window} {
            set count [expr {int(round((-$early - 0.10) / $::dau_skew_step))}]
            set count [expr {min($count, int(($::dau_port_window - $late) / $::dau_skew_step))}]
            if {$count >= 1} {
                dau_delay_branch $entry $count
                puts [format "useful_skew: pass %d, port branch %-40s %+.3f to %+.3f ns: %d buffers later" \
                    $pass $name $early $late $count]
                incr moved
            }
        }
    }
    return $moved
}

# Hang a branch entry one buffer further up the tree, where that net has room under the
# fanout limit of 8. Returns the advance, in ns.
proc dau_lift_branch {entry} {
    set net [$entry getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return 0.0
    }
    set upstream [[$driver findITerm A] getNet]
    if {[llength [$upstream getITerms]] > 8 || [$upstream isDoNotTouch]} {
        return 0.0
    }
    set start [get_property [dau_iterm_pin $entry] arrival_max_rise]
    set reached [get_property [dau_iterm_pin [$driver findITerm A]] arrival_max_rise]
    $entry disconnect
    $entry connect $upstream
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    expr {$start - $reached}
}
