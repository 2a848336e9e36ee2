#!/usr/bin/env tclsh

proc usage {} {
    puts stderr "usage: tclsh scripts/cell_audit.tcl --cells DIR --level LEVEL \[--check list|slvt\] \[--macros PATTERNS\] \[--max-slvt PCT\] NETLIST.v|LAYOUT.def ..."
    exit 2
}

set cells_dir ""
set level ""
set check list
set macro_patterns {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_32x46 rop_slice}
set max_slvt_pct 35.0
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        --cells    { set cells_dir [lindex $argv [incr i]] }
        --level    { set level [lindex $argv [incr i]] }
        --check    { set check [lindex $argv [incr i]] }
        --macros   { set macro_patterns [lindex $argv [incr i]] }
        --max-slvt { set max_slvt_pct [lindex $argv [incr i]] }
        default    { lappend netlists $word }
    }
}
if {$cells_dir eq "" || $level eq "" || $check ni {list slvt} || ![llength $netlists]} usage

proc fail {text} {
    puts "cells: $text"
    puts FAIL
    exit 1
}

proc open_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    return $channel
}

proc read_text {path} {
    set channel [open_text $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_set {path} {
    if {![file readable $path]} { fail "cell list $path not readable" }
    set names [dict create]
    foreach name [split [read_text $path] \n] {
        if {$name ne ""} { dict set names $name 1 }
    }
    return $names
}

set approved [read_set [file join $cells_dir approved.txt]]
set physical [read_set [file join $cells_dir physical.txt]]
set clock_tree [read_set [file join $cells_dir clock_tree.txt]]

# VERILOG
# {type count}: each cell type with its number of instances, levels of hierarchy multiplied out.
proc verilog_cells {path} {
    set text [read_text $path]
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
    return [list [flatten $modules [lindex $tops 0]] {}]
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

# DEF
# Cell counts from COMPONENTS, and the buffers and inverters that drive a
# clock net, as {type count} each. The file is read a line at a time, since a
# routed top runs to hundreds of megabytes.
proc def_cells {path} {
    set channel [open_text $path]
    set section ""
    set master_of [dict create]
    set counts [dict create]
    set tree [dict create]
    set net ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^(COMPONENTS|NETS)\s+\d+} $line -> name]} {
            set section $name
            continue
        }
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {$section eq "COMPONENTS"} {
            if {[regexp {^-\s+(\S+)\s+(\S+)} $line -> inst type]} {
                dict set master_of $inst $type
                dict incr counts $type
            }
        } elseif {$section eq "NETS"} {
            # A net's statement runs from its '-' line to its routing or its ';'.
            if {[string match "- *" $line]} {
                set net $line
            } elseif {$net ne "" && ![regexp {^(\+ ROUTED|\+ FIXED|\+ COVER|NEW |;)} $line]} {
                append net " " $line
            }
            if {$net ne "" && ([regexp {^(\+ ROUTED|\+ FIXED|\+ COVER|NEW )} $line] || [string match "*;" $line])} {
                if {[string match "*+ USE CLOCK*" $net]} {
                    foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $net] {
                        if {$inst eq "PIN" || ![dict exists $master_of $inst]} continue
                        set type [dict get $master_of $inst]
                        if {[regexp {^(BUF|INV|CKINV|HB)} $type] && $pin eq "Y"} { dict incr tree $type }
                    }
                }
                set net ""
            }
        }
    }
    close $channel
    if {![dict size $counts]} { error "no COMPONENTS section" }
    return [list $counts $tree]
}

proc is_macro {type} {
    global macro_patterns
    foreach pattern $macro_patterns {
        if {[string match $pattern $type]} { return 1 }
    }
    return 0
}

# FAMILY AND VT

set families {flop {scan flop} latch {clock gate} buffer inverter {logic gate} tie tap filler macro}
set vts {R L SL}

# Decided by the kit's name stem, so HB delay cells count as buffers and
# decaps as fillers. A name of no kit stem and no macro pattern is "other".
proc family_of {type} {
    if {[is_macro $type]} { return macro }
    if {![string match *_ASAP7_75t_* $type]} { return other }
    switch -regexp -- [lindex [split $type _] 0] {
        {^SDF}            { return "scan flop" }
        {^DFF}            { return flop }
        {^(DLL|DHL)}      { return latch }
        {^ICG}            { return "clock gate" }
        {^(BUF|HB)}       { return buffer }
        {^(INV|CKINV)}    { return inverter }
        {^TIE}            { return tie }
        {^TAPCELL}        { return tap }
        {^(FILLER|DECAP)} { return filler }
    }
    return "logic gate"
}

proc vt_of {type} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $type -> vt]} { return $vt }
    return ""
}

proc print_table {path counts logic_by_vt off_list slvt_pct} {
    global families vts
    set file [file join {*}[lrange [file split $path] end-1 end]]
    set width [expr {max(20, [string length $file])}]
    set table [dict create]
    dict for {type count} $counts {
        foreach row [list [family_of $type] all] {
            dict incr table $row,[vt_of $type] $count
            dict incr table $row,total $count
        }
    }
    set rows $families
    if {[dict exists $table other,total]} { lappend rows other }

    puts [format "cells: by type %-*s %-11s %7s %7s %7s %7s" $width file family {*}$vts total]
    foreach row [concat $rows all] {
        set line [format "cells: by type %-*s %-11s" $width $file $row]
        foreach column [concat $vts total] {
            append line [format " %7d" [expr {[dict exists $table $row,$column] ? [dict get $table $row,$column] : 0}]]
        }
        puts $line
    }

    set vt_counts [lmap vt $vts { format "%s %d" $vt [expr {[dict exists $logic_by_vt $vt] ? [dict get $logic_by_vt $vt] : 0}] }]
    puts [format "cells: by type %-*s without taps, fillers and macros %s, SLVT %.1f%%" \
        $width $file [join $vt_counts ", "] $slvt_pct]
    puts [format "cells: by type %-*s off the approved list %d" $width $file $off_list]
}

# AUDIT

set off_list 0
set off_tree 0
set tree_cells 0
set layouts 0
set worst_slvt_pct 0.0
foreach path $netlists {
    if {![file readable $path]} { fail "$path not readable" }
    if {[catch {
        if {[regexp {\.def(\.gz)?$} $path]} {
            lassign [def_cells $path] counts tree
            set layout 1
        } else {
            lassign [verilog_cells $path] counts tree
            set layout 0
        }
    } message]} {
        fail "$path: cannot read: $message"
    }

    set logic 0
    set slvt 0
    set macros 0
    set misses {}
    set file_off_list 0
    set logic_by_vt [dict create]
    dict for {type count} $counts {
        if {[dict exists $physical $type]} continue
        if {[string match *_ASAP7_75t_* $type]} {
            incr logic $count
            dict incr logic_by_vt [vt_of $type] $count
            if {[string match *_ASAP7_75t_SL $type]} { incr slvt $count }
        }
        if {[dict exists $approved $type]} continue
        if {[is_macro $type]} {
            incr macros $count
        } else {
            lappend misses "$type ($count)"
            incr file_off_list $count
        }
    }
    incr off_list $file_off_list
    set slvt_pct [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
    set worst_slvt_pct [expr {max($worst_slvt_pct, $slvt_pct)}]
    puts [format "cells: %s: %d cells, %d SLVT (%.1f%%), %d macros" $path $logic $slvt $slvt_pct $macros]
    foreach miss [lsort $misses] { puts "cells: $path: not on the approved list: $miss" }
    print_table $path $counts $logic_by_vt $file_off_list $slvt_pct

    if {$layout} {
        incr layouts
        set tree_count [tcl::mathop::+ 0 {*}[dict values $tree]]
        incr tree_cells $tree_count
        puts "cells: $path: $tree_count buffers and inverters on clock nets"
        dict for {type count} $tree {
            if {![dict exists $clock_tree $type]} {
                puts "cells: $path: on a clock net but not on the clock-tree list: $type ($count)"
                incr off_tree $count
            }
        }
    }
}

# VERDICT

# A layout must be read, and its clock nets found, or the tree went unchecked.
if {$check eq "list"} {
    if {!$layouts} { fail "no DEF given, so the clock tree was not audited" }
    if {!$tree_cells} { fail "no buffer or inverter found on a clock net" }
    puts "FIGURE cells_off_list_$level $off_list"
    puts "FIGURE clock_cells_off_list_$level $off_tree"
    set passed [expr {$off_list == 0 && $off_tree == 0}]
} else {
    puts [format "FIGURE slvt_share_pct_%s %.1f" $level $worst_slvt_pct]
    set passed [expr {$worst_slvt_pct <= $max_slvt_pct}]
}
puts [expr {$passed ? "PASS" : "FAIL"}]
exit [expr {!$passed}]
