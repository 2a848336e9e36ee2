source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

load_stage clock $repair_corners

# MASK RAM PINS
# The mask RAM's pins on its west edge lie 24 nm from the ends of its own M4
# VSS stripes, and a via dropped onto such a pin from M5 leaves an M4 pad that
# shorts to the stripe. Cuts are kept off the pin column, so that the router
# reaches each pin along its M4 track from the west.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [instances_of fakeregfile_128x64] {
  set box [$inst getBBox]
  foreach layer {V3 V4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] \
      [expr {[$box xMin] + [dbu $mask_pin_keep_out]}] [$box yMax]
  }
}

source [file join [file dirname [info script]] .. common route.tcl]
