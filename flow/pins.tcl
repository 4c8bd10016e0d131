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

# North, entropy and fuses
set_io_pin_constraint -region top:* -pin_names [dau_pins {trng_* fuse_*}]

# South, ring, clocks, resets, test and scan
set_io_pin_constraint -region bottom:* -pin_names [dau_pins {ring_* core_clk core_rst_n test_mode scan_en scan_in* scan_out*}]
