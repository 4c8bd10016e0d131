# Pins by edge

proc dau_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# West, from the debug port
set_io_pin_constraint -region left:* -pin_names [dau_pins {mbox_* dapb_*}]

# East, toward the cores
set_io_pin_constraint -region right:* -pin_names [dau_pins {tapb_* dom_*}]

# Find the SRAM stack, which no signal can cross on Metal1 to Metal4
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stack_x0 ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
        if {$stack_x0 eq "" || $left < $stack_x0} {
            set stack_x0 $left
        }
    }
}
set north_pins [dau_pins {trng_* fuse_*}]
set south_pins [dau_pins {ring_* core_clk core_rst_n test_mode scan_en scan_in* scan_out*}]

# Columns: north and south pins over the array between the innermost SRAMs
if {[info exists ::env(DAU_MACRO_LAYOUT)] && $::env(DAU_MACRO_LAYOUT) eq "columns"} {
    set middle [expr {double([[$block getDieArea] xMax] + [[$block getDieArea] xMin]) / 2 / $dbu}]
    set gap_x0 ""
    set gap_x1 ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
        set right [expr {double([[$inst getBBox] xMax]) / $dbu}]
        if {$right < $middle && ($gap_x0 eq "" || $right > $gap_x0)} {
            set gap_x0 $right
        }
        if {$left > $middle && ($gap_x1 eq "" || $left < $gap_x1)} {
            set gap_x1 $left
        }
    }
    set from [expr {ceil($gap_x0 + 20.0)}]
    set to [expr {floor($gap_x1 - 20.0)}]
    puts "pins: north and south pins between x = $from and $to um, over the array"
    set_io_pin_constraint -region top:$from-$to -pin_names $north_pins
    set_io_pin_constraint -region bottom:$from-$to -pin_names $south_pins
    return
}

set west_end [expr {floor($stack_x0 - 20.0)}]
puts "pins: north and south pins west of x = $west_end um, beside the SRAM stack"

# North, entropy and fuses, above the hash unit in the north-west corner
set_io_pin_constraint -region top:0-$west_end -pin_names $north_pins

# South, ring, clocks, resets, test and scan, in the south-west corner
set_io_pin_constraint -region bottom:0-$west_end -pin_names $south_pins
