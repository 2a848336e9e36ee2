set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {R L SL}
set sram_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_32x46}
set tap_master TAPCELL_ASAP7_75t_R

# Steps that need the router's own commands, from the file that the make
# include names. The checks run in OpenROAD and leave it out.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc read_layout_libraries {} {
  global platform_dir vt_flavors sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Cell views of one process corner (SS, TT or FF), then the SRAM views, which
# are typical only, so their timing is an estimate at every corner.
proc liberty_files {process} {
  global platform_dir vt_flavors sram_masters
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_flavors {
    foreach group [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                        OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}VT_${process}_nldm_220123.lib] {
      lappend files $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach master $sram_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

set corner_process {slow SS typical TT fast FF}
set cell_slew_limit 320               ;# ps, max_transition of the standard cells at every corner

# One corner is read plain. Several are defined first, and each gets its own
# views, the macros' included.
proc read_libraries {{corners slow}} {
  global platform_dir corner_process
  if {[llength $corners] == 1} {
    foreach file [liberty_files [dict get $corner_process $corners]] {
      read_liberty $file
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files [dict get $corner_process $corner]] {
        read_liberty -corner $corner $file
      }
    }
  }
  source $platform_dir/liberty_suppressions.tcl
  apply_cell_list
}

# The approved list holds one master a line. Every standard cell that it leaves
# out is dont_use, so that repair and the tree builder never pick it.
proc apply_cell_list {} {
  global sram_masters
  if {![info exists ::env(CELL_LIST)] || ![file readable $::env(CELL_LIST)]} {
    error "approved cell list not readable (CELL_LIST)"
  }
  set approved [dict create]
  set handle [open $::env(CELL_LIST)]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      dict set approved $name 1
    }
  }
  close $handle

  set banned {}
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $sram_masters $name] >= 0} {
      continue
    }
    if {![dict exists $approved $name]} {
      lappend banned $cell
    }
  }
  set_dont_use $banned
  puts "cell list: [dict size $approved] approved, [llength $banned] library cells dont_use"
}

# Stages behind the tree set ::clock_tree_built before they read the SDC, so
# that the port budgets count from the mean clock arrival. Clock wires are
# estimated on M5, where the tree is routed, not at the platform's mean.
proc read_constraints {{sdc_file ""}} {
  global platform_dir
  if {$sdc_file eq ""} {
    set sdc_file $::env(SDC_FILE)
  }
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc stage_path {name ext} {
  return $::env(BUILD_DIR)/$name.$ext
}

proc load_stage {name {corners slow}} {
  read_db [stage_path $name odb]
  read_libraries $corners
}

proc save_stage {name} {
  write_db [stage_path $name odb]
  write_def [stage_path $name def]
}

proc report_path {name} {
  file mkdir $::env(BUILD_DIR)/reports
  return $::env(BUILD_DIR)/reports/$name
}
