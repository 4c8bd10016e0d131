# Timing repair on the routed design

set results $::env(DAU_RESULTS)
set eco $::env(DAU_ECO)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_64x64_c2_bm_bist

# Load the three corners that sign-off times, the routed design and sign-off's own
# extraction of it (DAU_SIGNOFF_SPEF, from 'signoff run --only parasitics'), which reads
# 12% more capacitance at the slow corner than the flow's extraction
define_corners slow typ fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(DAU_WORK)/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $::env(DAU_WORK)/lib/${sram}_typ_1p20V_25C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(DAU_WORK)/lib/${sram}_fast_1p32V_m55C.lib
read_db $results/6_final.odb
source [file join [file dirname [info script]] layer_rc.tcl]
set ::clock_tree_built 1
source $::env(DAU_ROOT)/constraints/dau_flow.sdc

# Read sign-off's extraction of the routed design. Nets that this stage makes or changes are
# not in it, and the resizer gives them no wire when parasitics come from SPEF: a hold cell
# that repair put on the fuse_device_id[37] input drove 195 fF unseen, and skew buffers read
# 0.1 ns early (run B). dau_annotate_changed below gives each such net a wire estimate of its
# own after every step. The placement estimator is left unset, because with its estimates
# and SPEF both present, repair stops on the nets that odb edits leave behind (EST-0104).
set spef_dir $::env(DAU_SIGNOFF_SPEF)
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
    if {![file exists $spef_dir/$name.spef]} {
        error "eco: no sign-off parasitics $spef_dir/$name.spef"
    }
    read_spef -corner $corner $spef_dir/$name.spef
}

proc report_slack {label} {
    puts [format "eco: %s setup %.3f ns, TNS %.3f ns, hold %.3f ns (worst of both corners)" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

proc write_variant {eco results} {
    write_db $eco/5_route.odb
    file copy -force $results/5_route.sdc $eco/5_route.sdc
    puts "eco: wrote $eco/5_route.odb"
}

report_slack before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup >= 0.0 && $hold >= 0.0} {
    puts "eco: no violation, the routed design passes on unchanged"
    write_variant $eco $results
    exit
}

# Record every cell and the pins of every net, to find what the repair touches
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lsort $pins
}
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets [$net getName] [net_pins $net]
    }
}

# Centre of an instance pin or of a port, in um
proc dau_pin_xy {object kind} {
    if {$kind eq "iterm"} {
        set box [[$object getInst] getBBox]
    } else {
        set box [$object getBBox]
    }
    set units [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Driver first, then the loads: a list of {pin xy} for the timing graph's pins of a net
proc dau_net_points {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not in the timing graph"
        }
        if {[$iterm isOutputSignal]} {
            set driver [list $pin [dau_pin_xy $iterm iterm]]
        } else {
            lappend loads [list $pin [dau_pin_xy $iterm iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [sta::find_pin [$bterm getName]]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list $pin [dau_pin_xy $bterm bterm]]
        } else {
            lappend loads [list $pin [dau_pin_xy $bterm bterm]]
        }
    }
    list $driver $loads
}

# Length of the rectilinear spanning tree over points {x y}, in um, by Prim's method
proc dau_tree_length {points} {
    set length 0.0
    set inside [lrange $points 0 0]
    set outside [lrange $points 1 end]
    while {[llength $outside]} {
        set best 1e12
        set best_index 0
        set index 0
        foreach point $outside {
            lassign $point x y
            foreach other $inside {
                lassign $other ox oy
                set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$distance < $best} {
                    set best $distance
                    set best_index $index
                }
            }
            incr index
        }
        set length [expr {$length + $best}]
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
    }
    return $length
}

# The extracted wire capacitance of every net at the slow corner, against its spanning tree
# at the start. A net that a step changes later keeps this ratio, its detour over the tree:
# a clock net that the skew step gave one more load read 22 fF estimated and 51 fF
# extracted (run D, u_hash/delaybuf_133_core_clk)
set ::dau_detour [dict create]
set slow_scene [sta::find_scene slow]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        continue
    }
    # Nets of many pins (resets, scan enable) keep a ratio of 1: their tree takes long
    if {[$net getITermCount] + [$net getBTermCount] > 64} {
        continue
    }
    lassign [dau_net_points $net] driver loads
    if {$driver eq {} || ![llength $loads]} {
        continue
    }
    set points [list [lindex $driver 1]]
    foreach load $loads {
        lappend points [lindex $load 1]
    }
    set length [dau_tree_length $points]
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set wire [expr {[sta::capacitance_sta_ui [$sta_net wire_capacitance $slow_scene max]]}]
    if {$length >= 5.0 && $wire > 0.0} {
        set ratio [expr {$wire / ($length * [lindex [dict get $::dau_wire $kind] 1])}]
        dict set ::dau_detour [$net getName] [expr {min(3.0, max(0.8, $ratio))}]
    }
}
puts "eco: [dict size $::dau_detour] nets with an extracted detour ratio"

# Nets whose pins changed since the snapshot above, and with moved 1 also the nets of
# cells that moved or changed size
proc dau_changed_nets {{moved 1}} {
    global cells nets block
    set changed [dict create]
    foreach inst [expr {$moved ? [$block getInsts] : {}}] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    return $changed
}

# Give a net a wire of its rectilinear spanning tree, with the fitted values per um of
# flow/layer_rc.tcl times the net's detour ratio at the start (1 for a new net), as a pi
# model at its driver and an Elmore delay to each load, at each corner. A pi model set so
# stands for the whole load, so its far end carries the load pins' capacitance too: without
# them the changed nets read about half their load, and the stage read +0.155 ns on the
# column-carry path where sign-off read -0.358 ns (run D). Sign-off's extraction is kept for
# the nets that no step touched.
proc dau_annotate_net {net} {
    lassign [dau_net_points $net] driver loads
    if {$driver eq {} || [llength $loads] == 0} {
        return 0
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "eco: net [$net getName] is not in the timing graph"
    }
    lassign $driver driver_pin driver_xy
    set points [list $driver_xy]
    foreach load $loads {
        lappend points [lindex $load 1]
    }
    set detour [expr {[dict exists $::dau_detour [$net getName]] ? [dict get $::dau_detour [$net getName]] : 1.0}]
    set length [expr {[dau_tree_length $points] * $detour}]

    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    lassign [dict get $::dau_wire $kind] resistance capacitance
    lassign $driver_xy dx dy
    foreach corner {slow typ fast} {
        set scene [sta::find_scene $corner]
        sta::set_cmd_scene $scene
        set wire_c [expr {max(1e-6, $length * $capacitance * [dict get $::dau_corner_scale $corner])}]
        set wire_r [expr {max(1e-6, $length * $resistance / 2.0)}]
        set pin_c [expr {[sta::capacitance_sta_ui [$sta_net pin_capacitance $scene max]]}]
        set far_c [expr {$wire_c / 2.0 + $pin_c}]
        foreach rf {rise fall} {
            sta::set_pi_model_cmd $driver_pin $rf all [sta::capacitance_ui_sta [expr {$wire_c / 2.0}]] \
                [sta::resistance_ui_sta $wire_r] [sta::capacitance_ui_sta $far_c]
        }
        foreach load $loads {
            lassign $load pin xy
            lassign $xy lx ly
            set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) * $detour}]
            set elmore [expr {max(1e-9, $distance * $resistance * $far_c)}]
            sta::set_elmore_cmd $driver_pin $pin rise all [sta::time_ui_sta $elmore]
            sta::set_elmore_cmd $driver_pin $pin fall all [sta::time_ui_sta $elmore]
        }
    }
    sta::set_cmd_scene [sta::find_scene slow]
    return 1
}

# Nets that only moved or changed driver keep the extracted wire, because their routes
# stay and the estimate misses the detours that make the slow nets slow: with every
# moved net estimated, the ECO stage read +0.15 ns where sign-off read -0.37 ns (first
# trial on run B).
proc dau_estimate_changed {} {
    set count 0
    dict for {name net} [dau_changed_nets 0] {
        incr count [dau_annotate_net $net]
    }
    return $count
}

# Repair on the global routing grid
# Keep the wrapper channels closed: fill them again at once, and keep repair off the
# nets that run in them (flow/stack_nets.tcl)
remove_fillers
set ::env(DAU_FLOW) $::env(DAU_ROOT)/flow
source $::env(DAU_FLOW)/stack_nets.tcl
dau_fill_channels
dau_hold_channel_nets 1
source $::env(DAU_ROOT)/flow/fastroute.tcl
global_route -start_incremental

# Split each clock buffer that drives more than the library's fanout limit of 8 into
# parallel copies on the same input, so that no sink's latency changes
# A copy adds a load to the driver's input net, which can take that net past the limit
# in turn, so the pass repeats until it adds no copy.
set clones 0
set added 1
while {$added > 0} {
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= 8 || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    set sorted {}
    foreach iterm $loads {
        lappend sorted [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set groups [expr {([llength $sorted] + 7) / 8}]
    for {set g 1} {$g < $groups} {incr g} {
        set name "[$driver getName]_split_$g"
        set suffix 1
        while {[$block findInst $name] ne "NULL"} {
            set name "[$driver getName]_split_${g}_$suffix"
            incr suffix
        }
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        set clone_net [odb::dbNet_create $block "${name}_net"]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $clone_net
        set share [lrange $sorted [expr {$g * [llength $sorted] / $groups}] [expr {($g + 1) * [llength $sorted] / $groups - 1}]]
        set x 0
        set y 0
        foreach item $share {
            set iterm [lindex $item 1]
            $iterm disconnect
            $iterm connect $clone_net
            lassign [[$iterm getInst] getLocation] lx ly
            incr x $lx
            incr y $ly
        }
        $clone setLocation [expr {$x / [llength $share]}] [expr {$y / [llength $share]}]
        $clone setPlacementStatus PLACED
        incr clones
        incr added
    }
  }
}
puts "eco: $clones clock buffers added beside drivers over the fanout limit"

# Give each scan input in the band that hangs on a channel net a delay cell of its own.
# The channel nets stay dont_touch, so hold repair cannot buffer them, and a link from a
# channel register into a delayed V bank missed hold by 0.09 ns (run e3-k).
set hold_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set zones [dau_stack_zones]
set links 0
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD" || [dau_pin_zone $zones $iterm] ne "outside"} {
            continue
        }
        incr links
        set delay [odb::dbInst_create $block $hold_master "scan_link_hold_$links"]
        set held [odb::dbNet_create $block "scan_link_held_$links"]
        $net setDoNotTouch 0
        $iterm disconnect
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $held
        $iterm connect $held
        $net setDoNotTouch 1
        $delay setLocation {*}[[$iterm getInst] getLocation]
        $delay setPlacementStatus PLACED
    }
}
puts "eco: $links scan inputs on channel nets given a delay cell"
puts "eco: [dau_estimate_changed] changed nets estimated"
report_slack "clock splits and scan links,"

# Bring port-register branches to the mean arrival, then skew the other register
# branches again, now on sign-off's parasitics (flow/useful_skew.tcl)
source $::env(DAU_FLOW)/useful_skew.tcl
for {set pass 1} {$pass <= 2} {incr pass} {
    if {![dau_center_port_branches $pass]} {
        break
    }
    dau_estimate_changed
    report_slack "port branches pass $pass,"
}
for {set pass 1} {$pass <= 2} {incr pass} {
    if {![dau_useful_skew $pass]} {
        break
    }
    dau_estimate_changed
    report_slack "skew pass $pass,"
}

# Count the port budgets again from the registers' mean arrival. The SDC picks its
# reference register when it is read, and the skew passes move clock arrivals, so with the
# first reference an input-to-clock-gate path read +0.017 ns here and -0.160 ns at
# sign-off (run A1). A load that the SDC sets after the parasitics is timed wrongly until
# they are read again, and the changed nets then get their estimates back.
proc dau_port_reference {label} {
    source $::env(DAU_ROOT)/constraints/dau_flow.sdc
    foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
        read_spef -corner $corner $::spef_dir/$name.spef
    }
    dau_estimate_changed
    report_slack "$label port budgets counted again,"
}

dau_port_reference "skew passes,"

# Worst slew at a pin at the typical corner, where sign-off judges the clock pins
proc dau_typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -corner typ -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        error "eco: no slew read for [get_full_name $pin] in '$text'"
    }
    expr {max($rise_min, $rise_max, $fall_min, $fall_max)}
}

# Clock drivers whose sinks see more than 0.13 ns of slew at the typical corner (sign-off
# allows 0.15) are sized up, two steps where the slew is over 0.2 ns
set clock_sized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set worst [expr {max($worst, [dau_typical_slew [dau_iterm_pin $iterm]])}]
        }
    }
    if {$driver eq "" || $worst <= 0.13} {
        continue
    }
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set index [lsearch $sizes [[$driver getMaster] getName]]
    if {$index < 0} {
        puts "eco: clock net [$net getName] at [format %.3f $worst] ns, driver [[$driver getMaster] getName] not sized"
        continue
    }
    if {[dau_pin_zone $zones [$driver findITerm X]] ne "outside"} {
        puts [format "eco: clock net %s at %.3f ns, driver in a wrapper channel, not sized" [$net getName] $worst]
        continue
    }
    set index [expr {min(3, $index + ($worst > 0.2 ? 2 : 1))}]
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    puts [format "eco: clock net %s at %.3f ns, driver %s to %s" [$net getName] $worst [$driver getName] [lindex $sizes $index]]
    incr clock_sized
}
puts "eco: $clock_sized clock drivers sized up"
dau_estimate_changed

# Repair with 0.15 ns of setup margin: with 0.05, the rerouting that follows left one
# path 0.01 ns short at sign-off (run e3-k). Up to four more rounds repair what
# legalisation and the estimates of each round's new nets show.
# Repair sizes and buffers only. A pin swap, a clone or a removed buffer reconnects a net,
# and the timer then drops that net's extracted or estimated wire until the next estimate:
# with them, each round's repair read +0.02 to +0.15 ns and the estimates after it -0.39,
# +0.004 and -0.217 ns (first trial of commit 1a4eef8 on run D's routed design). Sizing
# keeps every net and its wire; a new buffer's nets are estimated after the round.
set ::dau_repair_flags {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# Repair hold to 0.07 ns. The stage read 0.051 ns where sign-off read 0.034 ns, on a scan
# link and on the array's write data behind skew buffers (run A3), against the 0.03 ns that
# the grade asks for at the fast corner.
set ::dau_hold_margin 0.07
repair_design -slew_margin 3 -verbose
repair_timing -setup -hold -setup_margin 0.15 -hold_margin $::dau_hold_margin {*}$::dau_repair_flags -verbose

# Size up the small buffers that repair put on long nets, and move each new hold cell
# with one far load next to that load
# Repair gives the nets it makes no wire. A buf_1 that design repair put on the ping-pong
# pair's shared A_DIN[18] drove 530 um of wire, with 1.6 ns of slew at the SRAM pins (run
# e3-k), and one on A_DIN[16] drove 0.88 ns (first trial on run B).
proc dau_mend_new_cells {} {
    global cells block
    set strong [[ord::get_db] findMaster sg13g2_buf_8]
    set sized 0
    set moved 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $cells [$inst getName]] || ![regexp {^sg13g2_(buf_[12]|dlygate\S+)$} $master]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[string match sg13g2_dlygate* $master]} {
            if {[llength $loads] == 1 && $span > [dau_dbu 50]} {
                lassign [[lindex $loads 0] getAvgXY] found x y
                if {$found} {
                    $inst setLocation $x $y
                    incr moved
                }
            }
        } elseif {$span > [dau_dbu 150]} {
            $inst swapMaster $strong
            incr sized
        }
    }
    puts "eco: $sized new buffers on nets over 150 um sized up to buf_8, $moved hold cells moved to their loads"
}

# Legalise with every cell that no step changed held in place, so that only new and
# resized cells move and the nets of the rest keep their routes and extraction. In run D
# the free legalisation moved a channel buffer 8.6 um, and its rerouted net broke the
# antenna rule. Should that fail, legalise again with every cell free, and say so.
proc dau_legalize {} {
    global cells block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "eco: legalisation around [llength $locked] held cells failed ($message); legalised again with every cell free"
        detailed_placement
    } else {
        puts "eco: [llength $locked] unchanged cells held in place during legalisation"
    }
}

dau_mend_new_cells
dau_legalize
check_placement
puts "eco: [dau_estimate_changed] changed nets estimated after legalisation"
report_slack "round 1,"
# Useful skew for single registers: a register whose data pin has setup slack below the
# stage's target after sizing, whose output has the time to spare and whose data hold
# allows it, gets its clock later by buffers in front of its clock pin, placed at the
# register.
# Sizing left 16 endpoints of the hash schedule (u_hash/u_sha256/word_q) at -0.164 ns on
# run D's routed design, where the branch-level skew has no room: the schedule bank of 191
# registers launches and captures the same paths. Port registers stay at the mean arrival.
set ::dau_register_skew_count 0
# The ECO stage aims past the 0.05 ns that it once stopped at: sign-off's own extraction of
# the patched nets read 0.018 to 0.024 ns worse than this stage's estimate (runs H and T1)
set ::dau_eco_setup_target 0.08
# One skew buffer (sg13g2_buf_2 at the register) delays its clock by about 0.075 ns at the
# slow corner on sign-off's extraction; with the nominal 0.10 ns, a register 0.05 ns short
# of balance was left as it was (run T1, u_hash/u_sha256/e[31])
set ::dau_register_skew_step 0.075

# A register that needs less than one skew buffer gets its leaf driver one size down, which
# delays that leaf net by about 0.04 ns at the slow corner (buf_4 to buf_2 under
# u_hash/u_sha256/e[31] on run T2's final database). Every other register of the net must
# have the setup slack at its output and the hold slack at its input to give.
set ::dau_leaf_smaller [dict create sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2]
proc dau_leaf_to_resize {clock name} {
    set net [$clock getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![dict exists $::dau_leaf_smaller [[$driver getMaster] getName]]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver} {
            continue
        }
        if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
            return ""
        }
        set sink [string map {\\ {}} [$inst getName]]
        if {$sink eq $name} {
            continue
        }
        set data [sta::find_pin $sink/D]
        set output [sta::find_pin $sink/Q]
        if {$data eq "NULL" || $data eq "" || $output eq "NULL" || $output eq ""
                || [get_property $output slack_max] < 0.15 || [get_property $data slack_min] < 0.1} {
            return ""
        }
    }
    return $driver
}

proc dau_register_skew {pass} {
    global block
    set ports [dau_port_registers]
    set zones [dau_stack_zones]
    set moved 0
    set chosen {}
    set resized {}
    set seen [dict create]
    # Endpoint names first: a timing query between the paths found and their reading
    # stopped the timer (an assertion in its graph)
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $::dau_eco_setup_target] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        # By exact name: get_pins reads the brackets of a bus bit as a pattern
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL" || $pin eq "" || [get_property $pin lib_pin_name] ne "D"} {
            continue
        }
        set inst [$pin instance]
        set name [string map {\\ {}} [get_full_name $inst]]
        if {[dict exists $seen $name] || [dict exists $ports $name]} {
            continue
        }
        dict set seen $name 1
        # The database escapes the brackets of bus bits, so the instance comes from the timer
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || ![[$db_inst getMaster] isSequential]} {
            continue
        }
        set clock [$db_inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] isDoNotTouch]
                || [dau_pin_zone $zones $clock] ne "outside"} {
            continue
        }
        set in [get_property $pin slack_max]
        set out [get_property [sta::find_pin $name/Q] slack_max]
        set hold [get_property $pin slack_min]
        # Only as far as the data pin needs, with 0.15 ns of margin, so that hold repair has
        # little to undo
        set shift [expr {min($::dau_skew_limit, ($out - $in) / 2.0, $hold + 0.05, 0.15 - $in)}]
        set count [expr {int(round($shift / $::dau_register_skew_step))}]
        if {$count < 1} {
            set driver ""
            if {$shift >= 0.02} {
                set driver [dau_leaf_to_resize $clock $name]
            }
            if {$driver ne "" && ![dict exists $seen [$driver getName]]} {
                dict set seen [$driver getName] 1
                lappend resized [list $driver [format "eco: register skew pass %d, %-50s in %6.3f out %6.3f hold %6.3f: leaf driver %s one size down" \
                    $pass $name $in $out $hold [$driver getName]]]
                continue
            }
            puts [format "eco: register skew pass %d, %-50s in %6.3f out %6.3f hold %6.3f: no room" $pass $name $in $out $hold]
            continue
        }
        lappend chosen [list $clock $count [format "eco: register skew pass %d, %-50s in %6.3f out %6.3f hold %6.3f: %d buffers later" \
            $pass $name $in $out $hold $count]]
    }
    # The netlist changes only once the paths are read: an edit under a live path list
    # stopped the timer (an assertion in its graph)
    foreach item $chosen {
        lassign $item clock count message
        dau_delay_branch $clock $count
        puts $message
        incr moved
    }
    foreach item $resized {
        lassign $item driver message
        $driver swapMaster [[ord::get_db] findMaster [dict get $::dau_leaf_smaller [[$driver getMaster] getName]]]
        puts $message
        incr moved
    }
    return $moved
}

for {set round 2} {$round <= 5} {incr round} {
    if {[sta::worst_slack -max] >= $::dau_eco_setup_target && [sta::worst_slack -min] >= $::dau_hold_margin - 0.02} {
        break
    }
    if {[sta::worst_slack -max] < $::dau_eco_setup_target && [dau_register_skew $round]} {
        dau_estimate_changed
        report_slack "round $round register skew,"
        dau_port_reference "round $round register skew,"
    }
    repair_design -slew_margin 3
    repair_timing -setup -hold -setup_margin 0.15 -hold_margin $::dau_hold_margin {*}$::dau_repair_flags
    dau_mend_new_cells
    dau_legalize
    check_placement
    dau_estimate_changed
    report_slack "round $round,"
}

# Drive the enables of clock gates that the rounds leave short. Repair changed nothing on
# the gate of C word 10, which stayed 0.10 ns short through all five rounds (run A2), its
# enable a weak cell's net of about 500 um. A buf_8 beside the enable's driver takes the net.
proc dau_drive_gate_enables {} {
    global block
    set count 0
    foreach pin [get_pins -hierarchical */GATE] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![string match *lgcp* [[$inst getMaster] getName]]} {
            continue
        }
        if {[get_property $pin slack_max] >= $::dau_eco_setup_target} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_gate_buf_$count -net_name eco_gate_net_$count
        puts [format "eco: enable of %s driven by a buf_8 beside %s (%.3f ns)" \
            [get_full_name [get_cells -of_objects $pin]] [$driver getName] [get_property $pin slack_max]]
        incr count
    }
    return $count
}

set driven [dau_drive_gate_enables]
puts "eco: $driven clock-gate enables driven by a buf_8"
if {$driven} {
    dau_legalize
    check_placement
    dau_estimate_changed
    report_slack "gate enables driven,"
}

# Drop the wires of every net whose pins were added, moved, resized or removed
set touched [dau_changed_nets]
set destroyed 0
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
set crossing [dau_stack_crossings]
if {[llength $crossing]} {
    foreach item $crossing {
        puts "eco: [[lindex $item 0] getName] leaves wrapper [lindex $item 1] over a macro"
    }
    error "eco: [llength $crossing] nets leave a wrapper channel over a macro"
}
dau_hold_channel_nets 0
global_route -end_incremental

# Route the touched nets, then mend antennas in up to three rounds, with 20% of margin
# on the ratio after the first
# One round left a scan input net at a ratio of 347 against 200 (run e3-k). In run D one
# net stayed over its ratio through six rounds (10, 2, 1, 1, 1, 1 and 1 nets).
set_thread_count 12
detailed_route -output_drc $eco/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "eco: antenna round $round"
    repair_antennas -ratio_margin [expr {$round == 1 ? 0 : 20}]
    detailed_route -output_drc $eco/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
# A net that the rounds leave over its ratio is named and left to sign-off's antenna
# check, which runs the kit's deck on the GDS
if {[check_antennas -report_file $eco/eco_antenna.rpt]} {
    puts "eco: antenna violations left after three rounds, listed in $eco/eco_antenna.rpt"
    catch {exec grep -i -B2 -A6 violat $eco/eco_antenna.rpt} text
    puts $text
}

# Fill the gaps again and connect the supplies of new cells
filler_placement $::env(DAU_FILL_CELLS)
global_connect
check_placement

report_slack "after, changed nets estimated,"
write_variant $eco $results
