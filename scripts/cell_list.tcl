#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/cell_list.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $kit_dir lib NLDM]

# LIBERTY READING

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    fconfigure $channel -translation auto -encoding iso8859-1
    set text [read $channel]
    close $channel
    return $text
}

# Drive strength as a number: xp33 is 0.33, x1p5 is 1.5, x12f is 12.
proc drive_of {cell} {
    set base [lindex [split $cell _] 0]
    if {![regexp {x(\d*)(?:p(\d+))?[A-Za-z]*$} $base -> whole fraction]} { return "" }
    if {$whole eq ""} { set whole 0 }
    if {$fraction eq ""} { return $whole }
    return [expr {$whole + double("0.$fraction")}]
}

# Kind, capture edge, clear and pins of one cell, with the function of its output
proc describe {body} {
    set kind comb
    set edge ""
    set clear 0
    if {[regexp {\n\s*ff\s*\([^)]*\)\s*\{([^\}]*)\}} $body -> group]} {
        set kind ff
        regexp {clocked_on\s*:\s*"([^"]*)"} $group -> clock
        set edge [expr {[string index [string trim $clock] 0] eq "!" ? "fall" : "rise"}]
        set clear [regexp {\n\s*(clear|preset)\s*:} $group]
    } elseif {[regexp {clock_gating_integrated_cell\s*:} $body]} {
        set kind icg
        set edge rise
    } elseif {[regexp {\n\s*latch\s*\([^)]*\)\s*\{([^\}]*)\}} $body -> group]} {
        # A latch captures as its enable closes: a high-transparent latch closes on the falling edge.
        set kind latch
        regexp {enable\s*:\s*"([^"]*)"} $group -> enable
        set edge [expr {[string index [string trim $enable] 0] eq "!" ? "rise" : "fall"}]
    }
    set inputs {}
    set outputs {}
    set function ""
    foreach {span name} [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $body] {
        set pin [string range $body {*}$name]
        set at [lindex $span 1]
        set pin_body [string range $body $at [expr {$at + 400}]]
        set direction ""
        regexp {direction\s*:\s*(\w+)} $pin_body -> direction
        if {$direction eq "output"} {
            lappend outputs $pin
            regexp {function\s*:\s*"([^"]*)"} $pin_body -> function
        } elseif {$direction eq "input"} {
            lappend inputs $pin
        }
    }
    return [dict create kind $kind edge $edge clear $clear inputs $inputs outputs $outputs \
        function [string map {( "" ) "" " " ""} $function]]
}

# The kit's multi-bit flops have no GDS and the SRAM-threshold cells are not offered, so
# neither library is read.
set cells [dict create]
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
        foreach corner {SS TT FF} {
            set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
            if {![llength $found]} {
                puts stderr "cell_list: no $family $vt $corner library in $lib_dir"
                exit 1
            }
            foreach path $found {
                set text [read_text $path]
                set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{} $text]
                set count [expr {[llength $starts] / 2}]
                for {set i 0} {$i < $count} {incr i} {
                    lassign [lindex $starts [expr {2 * $i}]] from
                    lassign [lindex $starts [expr {2 * $i + 1}]] name_from name_to
                    set name [string range $text $name_from $name_to]
                    set to [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] - 1 : "end"}]
                    if {![dict exists $cells $name]} {
                        dict set cells $name [describe [string range $text $from $to]]
                        dict set cells $name vt $vt
                        dict set cells $name corners {}
                    }
                    if {$corner ni [dict get $cells $name corners]} {
                        dict set cells $name corners [concat [dict get $cells $name corners] $corner]
                    }
                }
                unset text
            }
        }
    }
}

# Cells drawn in the kit's LEF with no Liberty view: taps, fillers and decaps.
set physical {}
foreach lef [glob -directory [file join $kit_dir lef] asap7sc7p5t_28_*_1x_*.lef] {
    if {[string match *_SRAM_* $lef]} continue
    foreach {all name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $lef]] {
        if {![dict exists $cells $name]} { lappend physical $name }
    }
}

# FOUNDRY BANS

set removed [dict create]
dict for {name info} $cells {
    set base [lindex [split $name _] 0]
    set drive [drive_of $name]
    set kind [dict get $info kind]
    if {$drive ne "" && $drive < 0.5} {
        dict set removed $name "drive x$drive is below x0.5"
    } elseif {[regexp {^(AOI|OAI|AO|OA)333x} $base]} {
        dict set removed $name "three three-input terms"
    } elseif {$kind ne "comb" && [dict get $info edge] eq "fall"} {
        dict set removed $name "$kind captures on the falling edge"
    } elseif {$kind ne "comb" && [dict get $info vt] eq "SLVT"} {
        dict set removed $name "SLVT $kind"
    }
}

# SYNTHESIS-ONLY BANS

# Scan flops are swapped in after the floorplan, so synthesis maps plain flops only, and only
# those with a scan twin: same outputs and no clear or preset (DFFHQx4 has Q, every SDFH only QN).
set scan_outputs {}
dict for {name info} $cells {
    if {[dict get $info kind] eq "ff" && "SE" in [dict get $info inputs]} {
        lappend scan_outputs [dict get $info outputs]
    }
}
set synthesis_removed [dict create]
dict for {name info} $cells {
    if {[dict exists $removed $name] || [dict get $info kind] ne "ff"} continue
    if {"SE" in [dict get $info inputs]} {
        dict set synthesis_removed $name "scan flop, swapped in after the floorplan"
    } elseif {[dict get $info clear] || [dict get $info outputs] ni $scan_outputs} {
        dict set synthesis_removed $name "no scan twin"
    }
}

# CLOCK TREE

# Buffers and inverters of drive x2 and up, in RVT and LVT, so that no weak stage sets the
# clock slew. HB cells are delay cells for hold repair and stay out.
set clock_tree {}
dict for {name info} $cells {
    if {[dict exists $removed $name] || [dict get $info vt] eq "SLVT"} continue
    if {[string match HB* $name] || [llength [dict get $info inputs]] != 1} continue
    set pin [lindex [dict get $info inputs] 0]
    if {[dict get $info function] ni [list $pin "!$pin"]} continue
    if {[drive_of $name] >= 2} { lappend clock_tree $name }
}

# WRITE

file mkdir $out_dir
proc write_list {path names} {
    set channel [open $path w]
    foreach name [lsort $names] { puts $channel $name }
    close $channel
}

set approved [lmap name [dict keys $cells] { if {[dict exists $removed $name]} continue; set name }]
write_list [file join $out_dir approved.txt] $approved
write_list [file join $out_dir dont_use.txt] [dict keys $removed]
write_list [file join $out_dir synth_dont_use.txt] [concat [dict keys $removed] [dict keys $synthesis_removed]]
write_list [file join $out_dir clock_tree.txt] $clock_tree
write_list [file join $out_dir physical.txt] $physical

set channel [open [file join $out_dir removed.tsv] w]
puts $channel "cell\tvt\tscope\treason"
foreach name [lsort [dict keys $removed]] {
    puts $channel "$name\t[dict get $cells $name vt]\tall\t[dict get $removed $name]"
}
foreach name [lsort [dict keys $synthesis_removed]] {
    puts $channel "$name\t[dict get $cells $name vt]\tsynthesis\t[dict get $synthesis_removed $name]"
}
close $channel

set incomplete 0
foreach name $approved {
    if {[llength [dict get $cells $name corners]] != 3} {
        puts stderr "cell_list: $name lacks a corner (has [dict get $cells $name corners])"
        incr incomplete
    }
}

puts [format "cell_list: %d cells read, %d approved, %d removed, %d more barred in synthesis, %d clock-tree, %d physical" \
    [dict size $cells] [llength $approved] [dict size $removed] [dict size $synthesis_removed] \
    [llength $clock_tree] [llength $physical]]
exit [expr {$incomplete ? 1 : 0}]
