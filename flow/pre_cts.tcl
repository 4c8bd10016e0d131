# Before the clock tree (PRE_CTS_TCL)

# Take the filler cells out of the wrapper channels, so that the tree's buffers for the
# wrappers' registers can sit there. flow/post_cts.tcl fixes them and fills the rest.
source $::env(DAU_FLOW)/stack_nets.tcl
dau_open_channels

# Free the channel buffers beyond the stack ends for legalization: repair resizes them,
# and a fixed buffer that grows overlaps its neighbour
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match stack_*_buf [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "pre_cts: $freed channel buffers free for legalization"

# Clock roots at their pins
source $::env(DAU_FLOW)/clock_root.tcl
dau_root_buffer core_clk sg13g2_buf_16
dau_root_buffer ring_clk sg13g2_buf_8

# The core_clk tree from the floorplan, and the tree builder only below its drivers
source $::env(DAU_FLOW)/clock_tree.tcl
dau_clock_tree core_clk
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) \
    [list -clk_nets [concat $dau_ct::cts_nets [dau_ct::stock_nets ring_clk]]]]
detailed_placement
