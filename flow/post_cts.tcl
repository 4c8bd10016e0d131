# Timing repair after the clock tree

# The tree builder moved the gate drivers of flow/clock_tree.tcl to their nets' sinks
dau_ct::restore
detailed_placement

# The tree's buffers left in the wrapper channels stay there, and every clock net that
# enters or leaves a channel gets a buffer beyond a stack end
source $::env(DAU_FLOW)/stack_nets.tcl
dau_close_channels
dau_split_stack_nets PLACED clock

# Re-read the constraints so that port budgets follow the built tree
set ::clock_tree_built 1
source $::env(DAU_SDC)
estimate_parasitics -placement

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc sram_lead {registers macros} {
    expr {[mean_arrival $registers] - [mean_arrival $macros]}
}

# Collect the core register leaves and the SRAM clock pins
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "" && [regexp {^sg13g2_s?df} [get_name $cell]] \
            && [get_name [get_property $pin clocks]] eq "core_clk"} {
        lappend registers $pin
    }
}
set macros [get_pins u_mem_*/u_macro/A_CLK]
set lead [sram_lead $registers $macros]
puts [format "post_cts: SRAM clock pins %.3f ns ahead of the registers as built" $lead]

# Move the SRAM branch gate up the balancing chain until its pins lead by 0.5 ns
# The tree builder balances u_mem_icg against the register gates through a chain of delay
# buffers that other gates share, which leaves the SRAM clock pins level with the registers.
# Tapping the chain earlier leaves the other gates as they are. The lead serves the SRAMs'
# 1.05 ns input hold and their 5.4 ns clock-to-DOUT.
set block [ord::get_db_block]
set gate [[$block findInst u_clkrst/u_mem_icg/u_cell] findITerm CLK]
for {set pass 0} {$pass < 3 && $lead < 0.45} {incr pass} {
    set net [$gate getNet]
    set start [get_property [get_pins u_clkrst/u_mem_icg/u_cell/CLK] arrival_max_rise]
    set wanted [expr {$start - (0.5 - $lead)}]
    set best $net
    set best_error [expr {abs($start - $wanted)}]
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
        set source [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
        if {$source eq ""} {
            break
        }
        set arrival [get_property $source arrival_max_rise]
        if {abs($arrival - $wanted) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $wanted)}]
        }
    }
    if {$best eq [$gate getNet]} {
        break
    }
    puts "post_cts: u_mem_icg clock moved from [[$gate getNet] getName] to [$best getName]"
    $gate disconnect
    $gate connect $best
    estimate_parasitics -placement
    set lead [sram_lead $registers $macros]
}
puts [format "post_cts: SRAM clock pins %.3f ns ahead of the registers" $lead]

# Bring port-register branches to their clock's mean arrival, then skew the other
# register branches toward equal slack in and out
source $::env(DAU_FLOW)/useful_skew.tcl
for {set pass 1} {$pass <= 2} {incr pass} {
    if {![dau_center_port_branches $pass]} {
        break
    }
    estimate_parasitics -placement
}
for {set pass 1} {$pass <= 2} {incr pass} {
    if {![dau_useful_skew $pass]} {
        break
    }
    estimate_parasitics -placement
    report_worst_slack -max
}

# Repair setup and hold at both corners
# Cap the setup iterations, because repair cannot close the column-carry loop and would
# otherwise spend most of an hour on it without gain.
repair_timing_helper -max_iterations $::env(DAU_REPAIR_ITERATIONS)

# Take out chains of repair buffers
# Setup repair can string dozens of buffers in series on a side path and then fail on it.
# Remove every repair buffer that drives or follows another, then repair setup again
# without buffering and hold after it.
set chained {}
foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
        continue
    }
    set linked 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
            set linked 1
        }
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
            set linked 1
        }
    }
    if {$linked} {
        lappend chained [$inst getName]
    }
}
puts "post_cts: [llength $chained] repair buffers sit in chains"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing_helper -setup -skip_buffering -max_iterations $::env(DAU_REPAIR_ITERATIONS)
    repair_timing_helper -hold
}
detailed_placement
global_connect
estimate_parasitics -placement
set left [llength [dau_stack_crossings]]
puts "post_cts: $left nets leave a wrapper channel over a macro"

report_worst_slack -max
report_worst_slack -min
