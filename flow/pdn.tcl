# Power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay Metal5 straps along the Metal4 supply bars of upright SRAMs
# The bars alternate VDD and VSS every 5.62 um, and their phase shifts by 2.41 um
# across the control block in the middle. Each strap therefore starts 0.6 um below
# its bar in the lower half, so it overlaps the bars of both halves by 1.0 um. The
# ten irregular bars of the control block get no via.
if {[info exists ::env(DAU_MACRO_LAYOUT)] && $::env(DAU_MACRO_LAYOUT) eq "columns"} {
    define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -orient {R90 MXR90} -halo 2.0 -voltage_domains CORE
    add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 4.02 -pitch 11.24 -offset 10.08
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
    return
}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps and lift them to TopMetal1
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
