# SRAM stack and array band

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set strip $::env(DAU_STRIP)
set channel $::env(DAU_CHANNEL)
set halo $::env(DAU_MACRO_HALO)
set site 0.48
set ::dau_row 3.78
set ::dau_core_y0 $core_y0

# Find the six SRAMs by master and name them by wrapper
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp {^(u_mem_[a-z0-9]+)/} [$inst getName] -> wrapper]} {
        error "floorplan: macro [$inst getName] sits in no u_mem_* wrapper"
    }
    dict set macros $wrapper $inst
}
foreach wrapper {u_mem_s u_mem_n u_mem_t0 u_mem_t1 u_mem_x u_mem_r2} {
    if {![dict exists $macros $wrapper]} {
        error "floorplan: no SRAM in $wrapper"
    }
}
if {[dict size $macros] != 6} {
    error "floorplan: expected 6 SRAMs, found [dict size $macros]"
}

set master [[dict get $macros u_mem_s] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Centre the stack on the core width, on the site grid
set x [expr {round(($core_x0 + ($core_x1 - $core_x0 - $width) / 2.0) / $site) * $site}]

proc snap_row {y direction} {
    set core_y0 $::dau_core_y0
    set row $::dau_row
    set rows [expr {($y - $core_y0) / $row}]
    set rows [expr {$direction eq "down" ? floor($rows + 1e-6) : ceil($rows - 1e-6)}]
    expr {$core_y0 + $rows * $row}
}

# Stack from the top edge down, pins facing down toward the band
set y_s [snap_row [expr {$core_y1 - $strip - $height}] down]
set y_n [snap_row [expr {$y_s - $channel - $height}] down]
set y_t0 [snap_row [expr {$y_n - $channel - $height}] down]

# Stack from the bottom edge up, mirrored so that pins face up toward the band
set y_r2 [snap_row [expr {$core_y0 + $strip}] up]
set y_x [snap_row [expr {$y_r2 + $height + $channel}] up]
set y_t1 [snap_row [expr {$y_x + $height + $channel}] up]

set plan [list \
    u_mem_s $y_s R0 \
    u_mem_n $y_n R0 \
    u_mem_t0 $y_t0 R0 \
    u_mem_t1 $y_t1 MX \
    u_mem_x $y_x MX \
    u_mem_r2 $y_r2 MX]

foreach {wrapper y orient} $plan {
    set inst [dict get $macros $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-9s %-2s at (%.2f, %.2f)" $wrapper $orient $x $y]

    # Keep cells off the macro edge
    set box [$inst getBBox]
    set grow [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $grow $grow $grow $grow
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

# Fence each wrapper into the channel that its SRAM pins face
# The wrapper's capture registers and ties must sit by the pins, and nothing else may
# fill the channel: a cell of the band placed there starts nets that can only cross the
# macros, which block Metal1 to Metal4.
set x0 [expr {round($x * $dbu)}]
set x1 [expr {round(($x + $width) * $dbu)}]
set channels [list \
    u_mem_s [expr {$y_n + $height}] $y_s \
    u_mem_n [expr {$y_t0 + $height}] $y_n \
    u_mem_x [expr {$y_x + $height}] $y_t1 \
    u_mem_r2 [expr {$y_r2 + $height}] $y_x]
foreach {wrapper low high} $channels {
    set low [snap_row [expr {$low + $halo}] up]
    set high [snap_row [expr {$high - $halo}] down]
    set region [odb::dbRegion_create $block ${wrapper}_channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 [expr {round($low * $dbu)}] $x1 [expr {round($high * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $wrapper/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr members
        }
    }
    puts [format "floorplan: %-9s %d cells fenced into y %.2f to %.2f" $wrapper $members $low $high]
}

# Keep cells out of the strips above and below the stack, which carry wires only
set grow [expr {round($halo * $dbu)}]
odb::dbBlockage_create $block [expr {$x0 - $grow}] [expr {round(($y_s + $height) * $dbu)}] \
    [expr {$x1 + $grow}] [$core yMax]
odb::dbBlockage_create $block [expr {$x0 - $grow}] [$core yMin] \
    [expr {$x1 + $grow}] [expr {round($y_r2 * $dbu)}]

set band [expr {$y_t0 - ($y_t1 + $height)}]
puts [format "floorplan: core %.2f x %.2f um, band %.2f um tall between u_mem_t1 and u_mem_t0" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $band]
puts [format "floorplan: corner regions %.2f um wide on each side of the stack" [expr {$x - $core_x0}]]
