source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

read_layout_libraries
read_lef $::env(SLICE_LEF)
read_libraries
read_slice_view
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]

# OUTLINE
# Two rows of four slices face the spine. The slice outline comes from its
# abstract, so the top follows the slice.
set slices {}
foreach inst [instances_of rop_slice] {
  if {![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
    error "slice instance [$inst getName] is not u_slice_0 to u_slice_7"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "expected 8 slices, found [dict size $slices]"
}
lassign [size_of [dict get $slices 0]] slice_width slice_height
lassign $core_inset inset_x inset_y
set width [expr {2 * ($inset_x + $end_band) + 4 * $slice_width + 3 * $slice_channel}]
set height [expr {2 * ($inset_y + $slice_height) + $spine_height}]
puts [format "outline: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $inset_x $inset_y [expr {$width - $inset_x}] [expr {$height - $inset_y}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# Slice n stands in column n % 4 and row n / 4. The upper row is mirrored, so
# that both rows turn their pin edge to the spine. Every x is a multiple of the
# M5 pitch, which keeps the slice pins on the top's tracks.
set slices_west [expr {$inset_x + $end_band}]
set spine_low [expr {$inset_y + $slice_height}]
set spine_high [expr {$spine_low + $spine_height}]
dict for {index inst} $slices {
  set x [expr {$slices_west + ($index % 4) * ($slice_width + $slice_channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $inset_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $spine_high] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# CHANNELS
# The channels between slices carry wires and the grid only. Their rows would
# be too short for taps, so they are left out.
foreach row {0 1} {
  for {set column 0} {$column < 3} {incr column} {
    set west [[dict get $slices [expr {4 * $row + $column}]] getBBox]
    set east [[dict get $slices [expr {4 * $row + $column + 1}]] getBBox]
    keep_out [microns [$west xMax]] [microns [$west yMin]] [microns [$east xMin]] [microns [$west yMax]]
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# PINS
# Quad and register ports on the west edge, L2 channels on the east, all
# gathered about the spine. The clock enters on the spine's centre line.
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -force_to_die_boundary

set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(l2f_|l2e_)} $name]} {
    lappend east_ports $name
  } else {
    lappend west_ports $name
  }
}
set reach_low [expr {$spine_low - $pin_reach}]
set reach_high [expr {$spine_high + $pin_reach}]
set_io_pin_constraint -pin_names [lsort -dictionary $west_ports] -region [format "left:%.3f-%.3f" $reach_low $reach_high]
set_io_pin_constraint -pin_names [lsort -dictionary $east_ports] -region [format "right:%.3f-%.3f" $reach_low $reach_high]
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance $pin_spacing -min_distance_in_tracks \
  -exclude top:* -exclude bottom:*

save_stage floorplan
