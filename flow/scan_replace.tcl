# Scan flops and scan enable

source $::env(DAU_FLOW)/scan_common.tcl

set block [ord::get_db_block]

# Keep the reset synchronizers out of scan
set keep [dau_reset_sync_flops $block]
if {![llength $keep]} {
    error "scan: no reset synchronizer found under u_clkrst"
}
foreach inst $keep {
    puts "scan: no scan for [$inst getName]"
    set_dont_touch [get_cells [$inst getName]]
}

# Swap the other flops, here because scan_replace fails once the grid is built
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

foreach inst $keep {
    unset_dont_touch [get_cells [$inst getName]]
}

# Read the constraints again
# The swap drops the swapped flops from the crossing exceptions and leaves those exceptions
# empty, which the next stage cannot read back. Clear them all and read the file afresh.
sta::clear_sta
source $::env(DAU_SDC)

# Find test_en as the net on every clock gate's SCE pin
set test_en ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        error "scan: clock gate [$inst getName] has no SCE net"
    }
    if {$test_en eq ""} {
        set test_en $net
    } elseif {[$net getName] ne [$test_en getName]} {
        error "scan: clock gates disagree on SCE ([$net getName], [$test_en getName])"
    }
}
if {$test_en eq ""} {
    error "scan: no clock gate, so no test_en net to enable scan"
}

# Tie every scan flop's enable to test_en
set scan_flops 0
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || ![dau_is_flop $inst]} {
        continue
    }
    $sce connect $test_en
    incr scan_flops
}
puts "scan: $scan_flops scan flops enabled by [$test_en getName], [llength $keep] flops left out"
