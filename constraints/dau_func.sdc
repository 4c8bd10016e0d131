# Functional mode

source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

proc dau_inputs {pattern} {
    get_ports -filter "direction == input" $pattern
}

proc dau_outputs {pattern} {
    get_ports -filter "direction == output" $pattern
}

# Core period
# design.json's core_clk period_ns is the one place that sets it: this file, the flow SDC
# that sources it, synthesis (flow/config.mk) and the bench (sign-off's +period_ns) read it.
# The hand-off copy in views/ has the number written in its place (make views).
proc dau_design_period {port} {
    package require json
    set path [file join [file dirname [file dirname [file normalize [info script]]]] design.json]
    set file [open $path]
    set design [json::json2dict [read $file]]
    close $file
    foreach clock [dict get $design clocks] {
        if {[dict get $clock port] eq $port} {
            return [dict get $clock period_ns]
        }
    }
    error "dau_func.sdc: no clock $port in $path"
}
set core_period [dau_design_period core_clk]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the block in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan shift is timed in its own mode, where scan_en is 1
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [dau_outputs tapb_*]
set_load 0.050 [dau_outputs dom_*]

# SRAM read data
# Hold A_DOUT to 0.064 pF, the end of the pin's own load tables. The PDK's SRAM Liberty gives
# 0.064 in pF. The flow platform's copy writes "6.4e-14", which the flow reads from run-time
# copies with 0.064 (Makefile), and sign-off from copies of its own that also give 0.064.
set_max_capacitance 0.064 [get_pins u_mem_*/u_macro/A_DOUT*]

# Process variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core_clk interfaces
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 3.3 [dau_inputs mbox_*]
set_input_delay {*}$core_outside -min 0.0 [dau_inputs mbox_*]
set_output_delay {*}$core_outside -max 3.3 [dau_outputs mbox_*]
set_output_delay {*}$core_outside -min 0.0 [dau_outputs mbox_*]

set_input_delay {*}$core_outside -max 3.7 [dau_inputs dapb_*]
set_input_delay {*}$core_outside -min 0.0 [dau_inputs dapb_*]
set_output_delay {*}$core_outside -max 3.7 [dau_outputs dapb_*]
set_output_delay {*}$core_outside -min 0.0 [dau_outputs dapb_*]

set_input_delay {*}$core_outside -max 4.0 [dau_inputs tapb_*]
set_input_delay {*}$core_outside -min 0.0 [dau_inputs tapb_*]
set_output_delay {*}$core_outside -max 4.0 [dau_outputs tapb_*]
set_output_delay {*}$core_outside -min 0.0 [dau_outputs tapb_*]
set_output_delay {*}$core_outside -max 4.0 [dau_outputs dom_*]
set_output_delay {*}$core_outside -min 0.0 [dau_outputs dom_*]

set_input_delay {*}$core_outside -max 2.6 [dau_inputs trng_*]
set_input_delay {*}$core_outside -min 0.0 [dau_inputs trng_*]
set_output_delay {*}$core_outside -max 2.6 [dau_outputs trng_*]
set_output_delay {*}$core_outside -min 0.0 [dau_outputs trng_*]
set_input_delay {*}$core_outside -max 2.6 [dau_inputs fuse_*]
set_input_delay {*}$core_outside -min 0.0 [dau_inputs fuse_*]

set core_control [get_ports {core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3.65 $core_control
set_input_delay {*}$core_outside -min 0.0 $core_control
set_output_delay {*}$core_outside -max 3.65 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# ring_clk interfaces
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$ring_outside -max 8.0 [dau_inputs ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [dau_inputs ring_in_*]
set_output_delay {*}$ring_outside -max 8.0 [dau_outputs ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [dau_outputs ring_out_*]

set ring_control [get_ports {ring_rst_n scan_in[8]}]
set_input_delay {*}$ring_outside -max 10.0 $ring_control
set_input_delay {*}$ring_outside -min 0.0 $ring_control
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# Ring to core crossing
# The ring node raises access_request and holds its frame (header, access_wdata) until the
# acknowledge, and lock_request and the ring reset copy each enter the core through a
# dau_sync. A bound of one core_clk period lets the request settle into the first stage
# within a cycle, and the held frame settle before the synchronized request selects it.
set ring_to_core [get_pins {u_regs/u_request_sync/stage1*/D u_domain/u_lock_sync/stage1*/D u_clkrst/u_ring_ok_core_sync/stage1*/D}]
set ring_frame [get_pins {u_ring/header*/CLK u_ring/access_wdata*/CLK}]

# The first stages of the synchronizers sample asynchronously, so they only get the bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $ring_to_core
# Hold is not checked across the asynchronous clocks, only the bound above applies.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# The frame is held stable while access_request is high, so the core reads it only behind its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from $ring_frame -to [get_clocks core_clk]
# The frame does not change while the core can sample it, so it has no hold requirement.
set_false_path -hold -from $ring_frame -to [get_clocks core_clk]

# Core to ring crossing
# The register file returns access_ack with its response (access_rdata, access_error) held
# until the request falls, and the lock acknowledge and the core reset copy each enter the
# ring domain through a dau_sync. The bound is one ring_clk period, for the same reasons.
set core_to_ring [get_pins {u_ring/u_ack_sync/stage1*/D u_ring/u_lock_ack_sync/stage1*/D u_clkrst/u_core_ok_ring_sync/stage1*/D}]
set core_response [get_pins {u_regs/access_rdata*/CLK u_regs/access_error*/CLK}]

# The first stages of the synchronizers sample asynchronously, so they only get the bound.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks core_clk] -to $core_to_ring
# Hold is not checked across the asynchronous clocks, only the bound above applies.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring

# The response is held stable while access_ack is high, so the ring node reads it only behind its synchronizer.
set_max_delay -ignore_clock_latency 20.0 -from $core_response -to [get_clocks ring_clk]
# The response does not change while the ring node can sample it, so it has no hold requirement.
set_false_path -hold -from $core_response -to [get_clocks ring_clk]
