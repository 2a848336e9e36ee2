source [file join [file dirname [info script]] .. common kit.tcl]

set design rop_top

# The slice's timing view, once the slice has one. Until then the top's paths
# end untimed at the slice pins.
proc read_slice_view {} {
  if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
  }
}

# FLOORPLAN
set slice_channel 10.368           ;# between the slices of a row
set end_band 30.24                 ;# port logic at the west and east ends
set spine_height 50.22             ;# from the horizontal routing demand
set core_inset {0.432 0.54}         ;# x and y
set slice_halo 1.08
set tap_distance 25

# PINS
set pin_layers {M4 M6}
set pin_spacing 4                  ;# tracks
set pin_reach 60.0                 ;# beyond the spine, on the west and east edges

# POWER
set rail_width 0.018
set strap_pitch 10.8
set m5_width 0.12
set m6_width 0.288
set m7_width 0.544
set mesh_width 1.6                 ;# M8 and M9

# PLACEMENT AND ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.6
set scan_chains 4
set scan_exclude {*sync*}          ;# synchronizer stages stay out of the chains
set scan_band 5.4
set scan_edge west
