set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {R L SL}
set sram_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_32x46}
set tap_master TAPCELL_ASAP7_75t_R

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

# Slow corner only. The SRAM views are typical, so their timing is an estimate.
proc read_libraries {} {
  global platform_dir vt_flavors sram_masters
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavors {
    foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                        OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                        SEQ_${vt}VT_SS_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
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

proc read_constraints {} {
  global platform_dir
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
}

proc stage_path {name ext} {
  return $::env(BUILD_DIR)/$name.$ext
}

proc load_stage {name} {
  read_db [stage_path $name odb]
  read_libraries
}

proc save_stage {name} {
  write_db [stage_path $name odb]
  write_def [stage_path $name def]
}

proc report_path {name} {
  file mkdir $::env(BUILD_DIR)/reports
  return $::env(BUILD_DIR)/reports/$name
}
