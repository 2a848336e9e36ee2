source [file join [file dirname [info script]] .. $::env(HANDOFF_LEVEL) setup.tcl]
source [file join [file dirname [info script]] .. common final.tcl]

# One mode a session, as sign-off reads it, with every clock propagated. The
# parasitics come first, so that the port budgets count from the extracted
# tree's mean arrival.
read_db [final_path $design.odb]
read_libraries slow
if {[info procs read_slice_view] ne ""} {
  read_slice_view slow
}
read_spef [final_path $design.spef]
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_OUT)
