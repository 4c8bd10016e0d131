# The core_clk tree, designed from the floorplan (PRE_CTS_TCL)
#
# Structure, from the port to the registers:
#   - the port's buffer at the south pin (flow/clock_root.tcl);
#   - a trunk of strong buffers from there, north along the pin's column and east along
#     the middle of the band between the two SRAM stacks, to the band's centre;
#   - a spine along the band's middle line, a binary tree of strong buffers whose
#     taps lie at equal wire distance from the centre (a one-dimensional H-tree);
#   - every gate placed at the centroid of its own loads, with a placed driver beside
#     its output; a gate that clocks further gates feeds them in compact groups of at
#     most eight, each from a buffer at the group's centroid, and where those buffers
#     and the register cluster exceed eight, the buffers are grouped once more;
#   - the units' root gates (those that clock further gates) from the trunk's end, the
#     SRAM gate from the nearer arm of the spine, the other gates on core_clk from the
#     nearest spine tap, and the registers that core_clk clocks directly from one
#     cluster driver a tap; each SRAM clock pin from a buffer beside it;
#   - below every driver, a register tree built by grouping: compact groups of at most
#     eight sinks, a buffer at each group's centroid, and so on up, so that every
#     register of a branch is equally deep and no buffer drives more than eight loads.
# The SRAM clock pins sit behind one gate and two buffers and most registers behind two
# gates and at least four buffers, so the SRAM pins lead the registers by construction. The tree builder (clock_tree_synthesis) builds ring_clk only.
#
# Every object is found by query: the clock port, the clock gates (cells with a GCLK
# pin), the SRAM clock pins (pins of block instances) and the register clock pins.
# Sizes are in microns here and in database units in odb.

namespace eval dau_ct {
    variable cts_nets {}
    variable count 0
}

proc dau_ct::dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dau_ct::um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A new clock buffer at (x, y) in microns, placed and left to legalization
proc dau_ct::buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "clock_tree: cannot create $name ($master)"
    }
    $inst setLocation [dau_ct::dbu $x] [dau_ct::dbu $y]
    $inst setPlacementStatus PLACED
    incr dau_ct::count
    return $inst
}

proc dau_ct::net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "clock_tree: cannot create net $name"
    }
    $net setSigType CLOCK
    return $net
}

# The loads of a net: its input pins
proc dau_ct::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Pin position in microns: the pin's shapes, or the instance's centre
proc dau_ct::position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [dau_ct::um $x] [dau_ct::um $y]
}

proc dau_ct::centroid {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [dau_ct::position $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $iterms]
    list [expr {$sx / $n}] [expr {$sy / $n}]
}

# The driver placed after a gate
proc dau_ct::driver_of {gate} {
    lindex [lmap iterm [dau_ct::loads [[$gate findITerm GCLK] getNet]] {$iterm getInst}] 0
}

proc dau_ct::is_gate {inst} {
    expr {[$inst findITerm GCLK] ne "NULL"}
}

# Move the loads of a net onto a new net driven by a new buffer at (x, y)
proc dau_ct::drive {net loads name master x y} {
    set buffer [dau_ct::buffer $name $master $x $y]
    set out [dau_ct::net ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    return $buffer
}

# The buffer size for a net: the larger one where the pins and the driver span more than
# the limit (half the perimeter of their bounding box, in microns), for the kit's
# clock-pin slew at the typical corner
proc dau_ct::size {iterms x y small large limit} {
    set x0 $x
    set x1 $x
    set y0 $y
    set y1 $y
    foreach iterm $iterms {
        lassign [dau_ct::position $iterm] px py
        set x0 [expr {min($x0, $px)}]
        set x1 [expr {max($x1, $px)}]
        set y0 [expr {min($y0, $py)}]
        set y1 [expr {max($y1, $py)}]
    }
    expr {$x1 - $x0 + $y1 - $y0 > $limit ? $large : $small}
}

# Split pins into k groups of about equal size by halving the longer side of their
# bounding box, so that each group is compact
proc dau_ct::groups {iterms k} {
    if {$k <= 1 || [llength $iterms] <= 1} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [dau_ct::position $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted {}
    foreach item [lsort -real -index $index $keyed] {
        lappend sorted [lindex $item 2]
    }
    set left [expr {$k / 2}]
    set cut [expr {round([llength $sorted] * double($left) / $k)}]
    concat [dau_ct::groups [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [dau_ct::groups [lrange $sorted $cut end] [expr {$k - $left}]]
}

# Place a gate at the centroid of its loads, deepest gates first, and put a driver
# beside its output. Where the gate clocks other gates, they are fed in compact groups
# of at most eight, each from a buffer at the group's centroid, and the gate's own
# registers from one cluster driver; the tree builder takes only the register nets.
proc dau_ct::gate {gate} {
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} {
        return
    }
    set inner {}
    set leaves {}
    foreach iterm [dau_ct::loads $out] {
        if {[dau_ct::is_gate [$iterm getInst]]} {
            dau_ct::gate [$iterm getInst]
            lappend inner $iterm
        } else {
            lappend leaves $iterm
        }
    }
    set loads [dau_ct::loads $out]
    if {[$gate getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        # A gate that the floorplan fixed (the SRAM wrappers' channels) stays
        lassign [dau_ct::position [$gate findITerm GCLK]] x y
    } else {
        lassign [dau_ct::centroid $loads] x y
        $gate setLocation [dau_ct::dbu $x] [dau_ct::dbu $y]
        $gate setPlacementStatus PLACED
    }
    set width [dau_ct::um [[$gate getMaster] getWidth]]
    set name [dau_ct::name ct_drv]
    if {![llength $inner]} {
        set master sg13g2_buf_8
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set master sg13g2_buf_16
            }
        }
        set driver [dau_ct::drive $out $loads $name $master [expr {$x + $width}] $y]
        dau_ct::keep $driver $gate
        if {$master eq "sg13g2_buf_8"} {
            lappend dau_ct::cts_nets [[[$driver findITerm X] getNet] getName]
            return
        }
        # An SRAM clock pin gets a buffer of its own beside it, so that no long wire ends
        # on the macro's pin (whose antenna ratio the wire would break) and its slew is
        # set by a short net
        set net [[$driver findITerm X] getNet]
        foreach iterm [dau_ct::loads $net] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lassign [dau_ct::position $iterm] px py
                dau_ct::drive $net [list $iterm] [dau_ct::name ct_sram] sg13g2_buf_8 $px $py
            }
        }
        return
    }
    set driver [dau_ct::drive $out $loads $name sg13g2_buf_16 [expr {$x + $width}] $y]
    dau_ct::keep $driver $gate
    set net [[$driver findITerm X] getNet]
    set k [expr {int(ceil([llength $inner] / 8.0))}]
    set buffers {}
    foreach group [dau_ct::groups $inner $k] {
        lassign [dau_ct::centroid $group] gx gy
        set master [dau_ct::size $group $gx $gy sg13g2_buf_8 sg13g2_buf_16 300]
        lappend buffers [dau_ct::drive $net $group [dau_ct::name ct_grp] $master $gx $gy]
    }

    # Feed the group buffers through a second level where they and the register cluster
    # would overload the driver. The cluster stays on the driver, so the gate's own
    # registers are no deeper than under a gate with fewer groups.
    set room [expr {[llength $leaves] ? 7 : 8}]
    if {$k > $room} {
        set inputs [lmap buffer $buffers {$buffer findITerm A}]
        set upper [expr {int(ceil($k / 8.0))}]
        set groups [dau_ct::groups $inputs $upper]
        while {[lindex [lsort -integer -decreasing [lmap g $groups {llength $g}]] 0] > 8} {
            incr upper
            set groups [dau_ct::groups $inputs $upper]
        }
        foreach group $groups {
            lassign [dau_ct::centroid $group] gx gy
            set master [dau_ct::size $group $gx $gy sg13g2_buf_8 sg13g2_buf_16 300]
            dau_ct::drive $net $group [dau_ct::name ct_grp] $master $gx $gy
        }
        puts [format "clock_tree: %s, %d group buffers behind %d upper group buffers" \
            [$gate getName] $k [llength $groups]]
    }
    if {[llength $leaves]} {
        lassign [dau_ct::centroid $leaves] rx ry
        set master sg13g2_buf_8
        set cluster [dau_ct::drive $net $leaves [dau_ct::name ct_reg] $master $rx $ry]
        lappend dau_ct::cts_nets [[[$cluster findITerm X] getNet] getName]
    }
    set fanout [llength [dau_ct::loads $net]]
    puts [format "clock_tree: %s at (%.0f, %.0f), %d gates in %d groups, %d registers" \
        [$gate getName] $x $y [llength $inner] $k [llength $leaves]]
    if {$fanout > 8} {
        error "clock_tree: [$driver getName] drives $fanout loads, over the fanout limit of 8"
    }
}

# A register tree below a driver, built by grouping: the sinks in compact groups of at
# most eight, a buffer at each group's centroid, then those buffers grouped the same way,
# until at most eight remain on the driver's net. Every sink is as many buffers deep as
# every other, and no buffer drives more than the fanout limit of eight.
proc dau_ct::tree {net} {
    set items [dau_ct::loads $net]
    set level 0
    while {[llength $items] > 8} {
        incr level
        set k [expr {int(ceil([llength $items] / 8.0))}]
        set groups [dau_ct::groups $items $k]
        while {[lindex [lsort -integer -decreasing [lmap g $groups {llength $g}]] 0] > 8} {
            incr k
            set groups [dau_ct::groups $items $k]
        }
        set next {}
        foreach group $groups {
            lassign [dau_ct::centroid $group] x y
            if {$level == 1} {
                set master [dau_ct::size $group $x $y sg13g2_buf_4 sg13g2_buf_8 100]
            } else {
                set master [dau_ct::size $group $x $y sg13g2_buf_8 sg13g2_buf_16 400]
            }
            set buffer [dau_ct::buffer [dau_ct::name ct_leaf] $master $x $y]
            set out [dau_ct::net [$buffer getName]_net]
            foreach iterm $group {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $out
            }
            [$buffer findITerm X] connect $out
            lappend next [$buffer findITerm A]
        }
        set items $next
    }
    foreach iterm $items {
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $net
        }
    }
    return $level
}

proc dau_ct::name {prefix} {
    variable serial
    if {![info exists serial]} {
        set serial 0
    }
    return ${prefix}_[incr serial]
}

# A gate's driver belongs beside it. The tree builder moves the driver of every net that
# it is given to the net's sinks, so flow/post_cts.tcl puts them back (dau_ct::restore).
proc dau_ct::keep {driver gate} {
    variable kept
    lappend kept [list [$driver getName] [$gate getName]]
}

proc dau_ct::restore {} {
    variable kept
    set block [ord::get_db_block]
    set moved 0
    foreach pair $kept {
        lassign $pair driver gate
        set d [$block findInst $driver]
        set g [$block findInst $gate]
        lassign [$g getLocation] x y
        set want [expr {$x + [[$g getMaster] getWidth]}]
        if {abs([lindex [$d getLocation] 0] - $want) + abs([lindex [$d getLocation] 1] - $y) > 20000} {
            incr moved
        }
        $d setLocation $want $y
        $d setPlacementStatus PLACED
    }
    puts "clock_tree: $moved of [llength $kept] gate drivers put back beside their gates"
}

# Buffers at equal steps along a polyline of (x y) points, each driving the next;
# returns the last buffer's output net
proc dau_ct::chain {net points step master prefix} {
    set length 0.0
    set segments {}
    set places {}
    set carried 0.0
    for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
        lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
        set seg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set length [expr {$length + $seg}]
        lappend segments [list $x0 $y0 $x1 $y1 $seg]
    }
    set stages [expr {max(1, int(ceil($length / $step)))}]
    set pitch [expr {$length / $stages}]
    set walked 0.0
    set n 0
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1 seg
        while {$n < $stages && ($n + 1) * $pitch <= $walked + $seg + 1e-6} {
            incr n
            set t [expr {($n * $pitch - $walked) / $seg}]
            lappend places [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]
        }
        set walked [expr {$walked + $seg}]
    }
    set i 0
    foreach {x y} $places {
        set buffer [dau_ct::buffer ${prefix}_[incr i] $master $x $y]
        set out [dau_ct::net ${prefix}_${i}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        set net $out
    }
    puts [format "clock_tree: %s, %d buffers (%s) over %.0f um" $prefix $i $master $length]
    return $net
}

# A buffer at (x, y) on a parent net, with its own output net
proc dau_ct::branch {parent name master x y} {
    set buffer [dau_ct::buffer $name $master $x $y]
    set out [dau_ct::net ${name}_net]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $out
    return $out
}

# The band between the SRAM stacks: from the top of the southern stack to the bottom of
# the northern one, over the core's width
proc dau_ct::band {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set low [$core yMin]
    set high [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set low [expr {max($low, [$box yMax])}]
        } else {
            set high [expr {min($high, [$box yMin])}]
        }
    }
    list [dau_ct::um [$core xMin]] [dau_ct::um $low] [dau_ct::um [$core xMax]] [dau_ct::um $high]
}

proc dau_clock_tree {clock} {
    set block [ord::get_db_block]
    set step [expr {[info exists ::env(DAU_TRUNK_STEP)] ? $::env(DAU_TRUNK_STEP) : 320.0}]
    set strong sg13g2_buf_16

    # The port's buffer (flow/clock_root.tcl) and its net
    set root [[[$block findInst ${clock}_root_buf] findITerm X] getNet]
    lassign [dau_ct::position [[$block findInst ${clock}_root_buf] findITerm X]] px py
    set root_loads [dau_ct::loads $root]
    puts "clock_tree: $clock port buffer at ([format %.0f $px], [format %.0f $py]),\
        [llength $root_loads] loads"

    # Gates first, so that each sits at its loads before the taps are chosen
    set gates {}
    set registers {}
    set macros {}
    foreach iterm $root_loads {
        set inst [$iterm getInst]
        if {[dau_ct::is_gate $inst]} {
            dau_ct::gate $inst
            lappend gates $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            lappend macros $iterm
        } else {
            lappend registers $iterm
        }
    }
    foreach iterm $gates {
        $iterm disconnect
    }
    foreach iterm $registers {
        $iterm disconnect
    }

    # Trunk to the band's centre
    lassign [dau_ct::band] bx0 by0 bx1 by1
    set cx [expr {($bx0 + $bx1) / 2}]
    set cy [expr {($by0 + $by1) / 2}]
    puts [format "clock_tree: band %.0f to %.0f um, centre (%.0f, %.0f)" $by0 $by1 $cx $cy]
    set centre [dau_ct::chain $root [list $px $py $px $cy $cx $cy] $step $strong ct_trunk]

    # Spine: two levels of equal arms along the band's middle line
    set quarter [expr {($bx1 - $bx0) / 4}]
    set eighth [expr {$quarter / 2}]
    set taps {}
    set arms {}
    foreach {side dx} {w -1 e 1} {
        set ax [expr {$cx + $dx * $quarter}]
        set arm [dau_ct::branch $centre ct_spine_$side $strong $ax $cy]
        lappend arms [list $arm $ax $cy]
        foreach {part ddx} {w -1 e 1} {
            set x [expr {$cx + $dx * $quarter + $ddx * $eighth}]
            lappend taps [list ct_tap_$side$part $x $cy $arm]
        }
    }

    # A unit's root gate clocks further gates, two gate stages and a group buffer above
    # its registers, so it takes the shortest tap: the trunk's end at the band's centre,
    # where the spine starts
    set spine_gates {}
    foreach iterm $gates {
        set inst [$iterm getInst]
        set nested 0
        foreach load [dau_ct::loads [[[dau_ct::driver_of $inst] findITerm X] getNet]] {
            if {[string match ct_grp_* [[$load getInst] getName]]} {
                set nested 1
            }
        }
        set sram 0
        foreach load [dau_ct::loads [[[dau_ct::driver_of $inst] findITerm X] getNet]] {
            if {[string match ct_sram_* [[$load getInst] getName]]} {
                set sram 1
            }
        }
        if {$nested} {
            $iterm connect $centre
            puts "clock_tree: [$inst getName] from the trunk's end"
        } elseif {$sram} {
            # The SRAM gate from the nearer arm: its branch is one gate and two buffers
            # deep, against two gates and at least four buffers to most registers
            lassign [dau_ct::position $iterm] x y
            set best ""
            foreach arm $arms {
                lassign $arm net ax ay
                set d [expr {abs($x - $ax) + abs($y - $ay)}]
                if {$best eq "" || $d < $distance} {
                    set best $net
                    set distance $d
                }
            }
            $iterm connect $best
            puts "clock_tree: [$inst getName] from the spine's arm [$best getName]"
        } else {
            lappend spine_gates $iterm
        }
    }

    # Each gate and register to its nearest tap
    array set on {}
    foreach iterm [concat $spine_gates $registers] {
        lassign [dau_ct::position $iterm] x y
        set best ""
        set distance 1e12
        foreach tap $taps {
            lassign $tap name tx ty
            set d [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$d < $distance} {
                set distance $d
                set best $name
            }
        }
        lappend on($best) $iterm
    }
    foreach tap $taps {
        lassign $tap name x y arm
        if {![info exists on($name)]} {
            continue
        }
        set net [dau_ct::branch $arm $name sg13g2_buf_16 $x $y]
        set cluster {}
        foreach iterm $on($name) {
            if {[dau_ct::is_gate [$iterm getInst]]} {
                $iterm connect $net
            } else {
                lappend cluster $iterm
            }
        }
        if {[llength $cluster]} {
            lassign [dau_ct::centroid $cluster] rx ry
            set driver [dau_ct::buffer ${name}_regs sg13g2_buf_8 $rx $ry]
            set regs [dau_ct::net ${name}_regs_net]
            [$driver findITerm A] connect $net
            [$driver findITerm X] connect $regs
            foreach iterm $cluster {
                $iterm connect $regs
            }
            lappend dau_ct::cts_nets [$regs getName]
        }
        set fanout [llength [dau_ct::loads $net]]
        puts [format "clock_tree: %s at (%.0f, %.0f), %d loads, %d registers" \
            $name $x $y $fanout [llength $cluster]]
        if {$fanout > 8} {
            error "clock_tree: $name drives $fanout loads, over the fanout limit of 8"
        }
    }
    # Register trees below the drivers
    set depths {}
    foreach name $dau_ct::cts_nets {
        lappend depths [dau_ct::tree [$block findNet $name]]
    }
    set dau_ct::cts_nets {}
    puts "clock_tree: $clock, $dau_ct::count buffers placed, register trees [lsort -unique $depths] buffers deep"
}

# The other clocks' nets for the tree builder: the port buffer's net and every gate's
# output below it
proc dau_ct::stock_nets {clock} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst ${clock}_root_buf] findITerm X] getNet]]
    set names {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend names [$net getName]
        foreach iterm [dau_ct::loads $net] {
            set inst [$iterm getInst]
            if {[dau_ct::is_gate $inst]} {
                set out [[$inst findITerm GCLK] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $names
}
