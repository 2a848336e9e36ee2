if {[llength $argv] < 4} {
    puts stderr "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR CELLS_DIR SOURCES.."
    exit 2
}
set sources [lassign $argv level out_dir cells_dir]
set kit [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $kit lib NLDM]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set thresholds [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "RVT LVT"}]
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
set_thread_count $threads

# LIBRARIES

# Slow corner only. The first file sets the units (ps, fF), so the macros' views, in ns and pF, come last.
foreach vt $thresholds {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]] end]
    }
}

set macros {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_32x46}
set slice_view [file join [file dirname [file dirname $out_dir]] rop_slice views rop_slice_ss.lib]
if {$level eq "rop_slice"} {
    foreach macro $macros {
        read_liberty [file join $lib_dir $macro.lib]
    }
} elseif {[file exists $slice_view]} {
    read_liberty $slice_view
}

set channel [open [file join $cells_dir synth_dont_use.txt]]
set_dont_use -quiet [split [string trim [read $channel]] \n]
close $channel

read_lef [file join $kit lef asap7_tech_1x_201209.lef]
foreach vt $thresholds {
    read_lef [glob [file join $kit lef asap7sc7p5t_28_[string map {VT ""} $vt]_1x_*.lef]]
}
if {$level eq "rop_slice"} {
    foreach macro $macros {
        read_lef [file join $kit lef $macro.lef]
    }
}
flow_source [file join $kit setRC.tcl]

# DESIGN

set options [list -top $level]
set files {}
foreach word $sources {
    if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
        lappend options -include $folder
    } else {
        lappend files $word
    }
}
if {$level eq "rop_top" && ![file exists $slice_view]} {
    lappend options -blackbox rop_slice
}
read_rtl {*}$options $files

# Registers keep their names and their values, never the complement, so that the netlist
# pairs with the RTL register by register in the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Reset gates only where the cells would keep an X, for the four-state netlist run
set_reset_gates -where_needed

# Inferred gates come with SE tied low, so scan insertion has to connect it to test_mode.
set_clock_gating -cells ICGx2_ASAP7_75t_R

read_sdc -read_dir /opt/signoff [file join constraints $level.func.sdc]

# Build against a late derate 5% above the layout's, to leave room for what placement loses.
set_timing_derate -late -cell_delay 1.10

# BUILD

set hints_dir [file join $out_dir hints]
file delete -force $hints_dir
synthesize -effort $effort -stages $hints_dir
write_hints $hints_dir

# RESULTS

write_netlist [file join $out_dir $level.v]
write_register_record [file join $out_dir registers.tsv]
report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cells.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 -format end > [file join $out_dir endpoints.txt]
report_checks -path_count 5 > [file join $out_dir paths.txt]
report_self_check
