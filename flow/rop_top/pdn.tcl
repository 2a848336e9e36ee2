source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the top's own cells. M6 and M7 cross the whole die,
# over the slices as well, and M8 and M9 form the mesh under the bumps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.24 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.288 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $strap_pitch -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than the defaults, which break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice offers its M5 straps as supply pins, and the top routes almost
# nothing over the slices on M6. So M6 is dense there, with straps of the two
# nets alternating every 0.576. The static drop analysis joins each slice
# pin's current at the pin's mid-height, so the straps are placed to cross
# there. The grid has no halo above and below the slices, so that the core
# M5 straps still reach the rails of the rows beside them.
define_pdn_grid -name slices -macro -cells rop_slice -halo "$slice_halo 0 $slice_halo 0" -grid_over_boundary
add_pdn_stripe -grid slices -layer M6 -width $m6_width -spacing $m6_width -pitch $slice_m6_pitch \
  -offset $slice_m6_offset
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
