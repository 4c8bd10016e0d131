# Wrapper channels (POST_MACRO_PLACE_TCL)
#
# Place each outer wrapper's cells by its SRAM pins and fill the rest of its channel, so
# that no other cell can enter it, then split every net that leaves a channel with a
# buffer beyond a stack end.
# Region fences did not hold: band cells and repair buffers were legalized into the
# channels, and a third of the wrappers' own cells out of them (runs/global_route.rst).

source $::env(DAU_FLOW)/stack_nets.tcl

dau_place_channels
dau_place_band_registers
set left [dau_split_stack_nets FIRM floorplan 0]
if {$left} {
    error "channels: $left nets still leave a wrapper channel over a macro"
}
