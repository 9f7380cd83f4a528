# ----------------------------------------------------------------------------
# pdn.tcl : met4 and met5 grid over met1 rails and SRAM rings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$}   -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$}   -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The met5 straps are the block's supply pins and run out to the east and
# west edges, where the chip grid feeds them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5

add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
# Each met4 strap takes a via stack from the met1 rails at every row, and
# each stack blocks met2 and met3 tracks beside it. At a 27.14 um pitch the
# grid took 13% of met2 and 17% of met4 from the global router (run 14: rc13's
# tree routed with its grid removed counted 291,199 met2 and 158,530 met4
# gcell tracks against 256,657 and 132,228). The straps stand every
# 325.68 um (twelve of the old pitch; on rc19's placement 162.84 left 181
# overflow and 325.68 122, run 14): a rail then runs at most 163 um to a strap
# of its net, and at about 80 mW/mm2 of standard-cell power (1.5 times that
# in the centre column) the drop along a 0.48 um met1 rail fed from both ends
# is under 1 mV, 0.05% of the supply. The block's static drop is sign-off's
# figure on the routed database, not yet measured on this grid.
set m4_pitch [expr {[info exists ::env(CGW_M4_PITCH)] ? $::env(CGW_M4_PITCH) : 325.68}]
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch $m4_pitch -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.60 -offset 13.80 -extend_to_boundary

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The core met5 straps cross every SRAM, and vias drop them onto the met4
# verticals of its ring.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_connect -grid sram_grid -layers {met4 met5}
