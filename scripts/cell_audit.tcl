#!/usr/bin/env tclsh

proc usage {} {
    puts stderr "usage: tclsh scripts/cell_audit.tcl --cells DIR \[--macros PATTERNS\] \[--max-slvt SHARE\] NETLIST.v|NETLIST.def ..."
    exit 2
}

set cells_dir ""
set macro_patterns {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_32x46 rop_slice}
set max_slvt 0.35
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        --cells    { set cells_dir [lindex $argv [incr i]] }
        --macros   { set macro_patterns [lindex $argv [incr i]] }
        --max-slvt { set max_slvt [lindex $argv [incr i]] }
        default    { lappend netlists $word }
    }
}
if {$cells_dir eq "" || ![llength $netlists]} usage

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc read_set {path} {
    set names [dict create]
    foreach name [split [read_text $path] \n] {
        if {$name ne ""} { dict set names $name 1 }
    }
    return $names
}

set approved [read_set [file join $cells_dir approved.txt]]
set physical [read_set [file join $cells_dir physical.txt]]

# NETLIST READING

# {type count}: each cell type with its number of instances, levels of hierarchy multiplied out.
proc verilog_cells {text} {
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text "" text
    regsub -all {\mendmodule\M} $text \x01 text
    set modules [dict create]
    foreach chunk [lrange [split $text \x01] 0 end-1] {
        if {![regexp -indices {\mmodule\s+(\\\S+|\w+)} $chunk span name]} continue
        set used [dict create]
        foreach statement [split [string range $chunk [lindex $span 1]+1 end] \;] {
            set statement [string trim $statement]
            if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $statement -> type instance]} continue
            if {$type in {input output inout wire reg logic assign supply0 supply1 tri wand wor parameter localparam defparam genvar}} continue
            dict incr used $type
        }
        dict set modules [string range $chunk {*}$name] $used
    }
    set instantiated [dict create]
    dict for {name used} $modules {
        dict for {type count} $used {
            if {[dict exists $modules $type]} { dict set instantiated $type 1 }
        }
    }
    set tops [lmap name [dict keys $modules] { if {[dict exists $instantiated $name]} continue; set name }]
    if {[llength $tops] != 1} { error "no single top module (found: $tops)" }
    return [flatten $modules [lindex $tops 0]]
}

proc flatten {modules name} {
    set counts [dict create]
    dict for {type count} [dict get $modules $name] {
        if {[dict exists $modules $type]} {
            dict for {leaf inner} [flatten $modules $type] { dict incr counts $leaf [expr {$count * $inner}] }
        } else {
            dict incr counts $type $count
        }
    }
    return $counts
}

proc def_cells {text} {
    if {![regexp {\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS} $text -> section]} {
        error "no COMPONENTS section"
    }
    set counts [dict create]
    foreach {all type} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $section] {
        dict incr counts $type
    }
    return $counts
}

# AUDIT

set failed 0
foreach path $netlists {
    if {[catch {
        set text [read_text $path]
        if {[regexp {\.def(\.gz)?$} $path]} {
            set counts [def_cells $text]
        } else {
            set counts [verilog_cells $text]
        }
    } message]} {
        puts "cell_audit: $path: cannot read: $message"
        set failed 1
        continue
    }

    set logic 0
    set slvt 0
    set macros 0
    set misses {}
    dict for {type count} $counts {
        if {[dict exists $physical $type]} continue
        if {[string match *_ASAP7_75t_* $type]} {
            incr logic $count
            if {[string match *_ASAP7_75t_SL $type]} { incr slvt $count }
        }
        if {[dict exists $approved $type]} {
            continue
        } elseif {[llength [lmap pattern $macro_patterns { if {![string match $pattern $type]} continue; set pattern }]]} {
            incr macros $count
        } else {
            lappend misses "$type ($count)"
        }
    }

    set share [expr {$logic ? double($slvt) / $logic : 0.0}]
    puts [format "cell_audit: %s: %d cells, %d SLVT (%.1f%%), %d macros" $path $logic $slvt [expr {100 * $share}] $macros]
    foreach miss [lsort $misses] { puts "cell_audit: $path: not on the approved list: $miss" }
    if {[llength $misses]} { set failed 1 }
    if {$share > $max_slvt} {
        puts [format "cell_audit: %s: SLVT share %.1f%% is over %.0f%%" $path [expr {100 * $share}] [expr {100 * $max_slvt}]]
        set failed 1
    }
}

puts [expr {$failed ? "cell_audit: FAIL" : "cell_audit: PASS"}]
exit $failed
