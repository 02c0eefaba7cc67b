source flow/setup.tcl
load_design

# strap pitch, tuned against the IR drop and the M6 bus congestion under the macro row
set strap_pitch 10.8

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, and M7 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -offset 0.513 -snap_to_grid
# The pattern ends 9 um below the north core edge on VSS, so the top of the macro row reached VSS only
# over the 0.12 um M5 straps: one more VSS strap half a pitch above the last VDD strap closes it.
add_pdn_stripe -grid core -layer M6 -width 0.288 -nets VSS -pitch $strap_pitch -number_of_straps 1 -offset [expr {0.513 + 15.5 * $strap_pitch / 2}] -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at 0.34 by 0.08 um, because the 34 nm gaps of the default via array break the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# the core M5 straps cross the macros, whose supply pins are M4 bars
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_design
