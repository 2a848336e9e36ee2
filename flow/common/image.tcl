source [file join [file dirname [info script]] kit.tcl]

read_layout_libraries
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.08}]

# The supply mesh hides the cells, so the layout picture leaves it out.
save_image -resolution $resolution -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $::env(IMAGE_PNG)
if {[info exists ::env(DENSITY_PNG)]} {
  save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} \
    $::env(DENSITY_PNG)
}
