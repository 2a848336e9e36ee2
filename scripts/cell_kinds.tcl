#!/usr/bin/env tclsh

proc usage {} {
    puts stderr "usage: tclsh scripts/cell_kinds.tcl \[--macros PATTERNS\] \[--examples N\] LAYOUT.def | --netlist NETLIST.v"
    exit 2
}

set macro_patterns {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_32x46 rop_slice}
set examples 5
set netlist ""
set layout ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        --macros   { set macro_patterns [lindex $argv [incr i]] }
        --examples { set examples [lindex $argv [incr i]] }
        --netlist  { set netlist [lindex $argv [incr i]] }
        default {
            if {$layout ne "" || [string match -* $word]} usage
            set layout $word
        }
    }
}
if {($netlist eq "") == ($layout eq "") || ![string is integer -strict $examples]} usage

set prefix [expr {$layout ne "" ? "kinds" : "units"}]

proc fail {text} {
    puts "$::prefix: $text"
    puts FAIL
    exit 1
}

proc open_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    return $channel
}

# CELL MASTERS

proc is_macro {master} {
    global macro_patterns
    foreach pattern $macro_patterns {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc family {master} {
    if {[is_macro $master]} { return macro }
    if {![regexp {^([A-Z_]+[A-Z0-9]*?)(x[0-9p]+\w*)?_ASAP7_75t_(R|L|SL)$} $master -> stem]} { return unknown }
    switch -glob -- $stem {
        TAPCELL*         { return tap }
        FILLER*          { return filler }
        DECAP*           { return decap }
        TIE*             { return tie }
        ICG*             { return clock_gate }
        DFF* - SDF* - ASYNC_DFF* { return flop }
        DLL* - DHL*      { return latch }
        BUF* - HB*       { return buffer }
        INV* - CKINV*    { return inverter }
        default          { return gate }
    }
}

# Names that synthesis gives: numbered nets (_12345_), inferred clock gates,
# and the RTL's own registers and kept cells, which carry a hierarchy or a
# register suffix such as $_DFFE_PP_.
proc from_synthesis {name} {
    set name [string map {\\ {}} $name]
    return [expr {[regexp {^_\d+_$} $name] || [regexp {^clockgate\$_\d+} $name]
                  || [string first . $name] >= 0 || [string first {$_} $name] >= 0}]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# LAYOUT NAMES
# Clock-tree names come from the tree builder (clkbuf_*), the top's trunk,
# H-tree, pad and trim buffers (clock_*) and the slice's pocket taps
# (*_clock_tap). The gates and leaf buffers of a functional ECO are named
# eco1_cell_* and eco1_leaf_*. The rest come from repair and port buffering.
set tree_names {clkbuf_* clkload* clock_* *_clock_tap}
set hold_names {hold*}
set port_names {input* output* scan_en_buffer* test_mode_buffer*}
set repeater_names {rebuffer* load_slew* max_length* split* wire* fanout*}
set remap_names {remap*}
set eco_names {eco*_cell_* eco*_leaf_*}

proc layout_kind {name master on_clock_net} {
    global tree_names hold_names port_names repeater_names remap_names eco_names
    set family [family $master]
    switch -- $family {
        macro      { return macros }
        tap        { return taps }
        filler     { return fillers }
        decap      { return decaps }
        tie        { return ties }
        flop       { return flops }
        clock_gate { return clock_gates }
        latch {
            if {[string match *_lockup $name]} { return lockup_latches }
            return other
        }
        buffer - inverter {
            if {[matches_any $name $tree_names] || $on_clock_net} { return clock_tree }
            if {[matches_any $name $hold_names]} { return hold_buffers }
            if {[matches_any $name $port_names]} { return port_buffers }
            if {[matches_any $name $repeater_names]} { return repeaters }
            if {[from_synthesis $name]} { return logic }
            if {[matches_any $name $remap_names]} { return remapped }
            if {[matches_any $name $eco_names]} { return eco_patch }
            return other
        }
        gate {
            if {[from_synthesis $name]} { return logic }
            if {[matches_any $name $remap_names]} { return remapped }
            if {[matches_any $name $eco_names]} { return eco_patch }
            return other
        }
    }
    return other
}

# DEF
# {design {instance master} clock_drivers}, read a line at a time, since the
# filled top runs to two hundred megabytes. A clock driver is a buffer or
# inverter whose Y pin is on a net marked USE CLOCK.
proc read_def {path} {
    set channel [open_text $path]
    set design ""
    set section ""
    set declared -1
    set masters [dict create]
    set clock_drivers [dict create]
    set net ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$section eq ""} {
            if {[regexp {^DESIGN\s+(\S+)} $line -> name]} {
                set design $name
            } elseif {[regexp {^COMPONENTS\s+(\d+)} $line -> count]} {
                set section COMPONENTS
                set declared $count
            } elseif {[regexp {^NETS\s+\d+} $line]} {
                set section NETS
            }
            continue
        }
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {$section eq "COMPONENTS"} {
            if {[regexp {^-\s+(\S+)\s+(\S+)} $line -> inst master]} {
                dict set masters $inst $master
            }
            continue
        }

        # A net's statement runs from its '-' line to its routing or its ';'.
        if {[string match "- *" $line]} {
            set net $line
        } elseif {$net eq ""} {
            continue
        } elseif {![regexp {^(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW )} $line]} {
            append net " " $line
        }
        if {[regexp {^(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW )} $line] || [string match "*;" $line]} {
            if {[string match "*+ USE CLOCK*" $net]} {
                foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $net] {
                    if {$pin eq "Y" && [dict exists $masters $inst]
                        && [family [dict get $masters $inst]] in {buffer inverter}} {
                        dict set clock_drivers $inst 1
                    }
                }
            }
            set net ""
        }
    }
    close $channel
    if {$declared < 0 || ![dict size $masters]} { error "no COMPONENTS section" }
    if {[dict size $masters] != $declared} {
        error "COMPONENTS declares $declared, [dict size $masters] read"
    }
    return [list $design $masters $clock_drivers]
}

proc count_layout {path} {
    global tree_names examples
    if {[catch {read_def $path} result]} { fail "$path: cannot read: $result" }
    lassign $result design masters clock_drivers
    if {$design eq ""} { set design [file rootname [file tail $path]] }

    set counts [dict create]
    set others {}
    set by_net {}
    dict for {inst master} $masters {
        set on_clock_net [dict exists $clock_drivers $inst]
        set kind [layout_kind $inst $master $on_clock_net]
        dict incr counts $kind
        if {$kind eq "other"} { lappend others "$inst $master" }
        if {$kind eq "clock_tree" && ![matches_any $inst $tree_names]} { lappend by_net $inst }
    }

    # REPORT
    set cell_kinds {logic remapped eco_patch ties flops lockup_latches clock_gates clock_tree hold_buffers repeaters \
        port_buffers}
    set placed 0
    foreach kind $cell_kinds {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        incr placed $count
        puts [format "kinds: %s %s %d" $design $kind $count]
    }
    puts [format "kinds: %s placed %d" $design $placed]
    foreach kind {taps fillers decaps macros other} {
        puts [format "kinds: %s %s %d" $design $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
    }
    puts [format "kinds: %s total %d" $design [dict size $masters]]

    # The slice's clock repair names its buffers like signal repeaters.
    if {[llength $by_net]} {
        puts "kinds: $design: [llength $by_net] buffers and inverters without a tree name drive clock nets, counted as clock_tree: [lrange [lsort -dictionary $by_net] 0 [expr {$examples - 1}]]"
    }
    if {[llength $others]} {
        foreach item [lrange [lsort -dictionary $others] 0 [expr {$examples - 1}]] {
            puts "kinds: $design: other: $item"
        }
        fail "$design: instances of no known kind: [llength $others]"
    }
}

# VERILOG
# Cells by unit, the first component of the instance name. Synthesis names
# most of its gates and clock gates by number alone, and layout names its
# buffers by the command that made them, so each cell whose name has no
# hierarchy joins the unit that most of its loads belong to, and failing that
# the unit that most of its drivers belong to. Flops always carry their unit,
# and a register of the module itself counts as (own).
set output_pins {Y QN Q GCLK CON SN H L}

proc named_unit {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(_\d+_|clockgate\$_\d+)$} $name]} { return "" }
    set dot [string first . $name]
    if {$dot > 0} { return [string range $name 0 [expr {$dot - 1}]] }
    if {[string first {$_} $name] >= 0} { return (own) }
    return ""
}

proc net_bits {expression} {
    regsub -all {\d*'[bBhHdD][0-9a-fA-FxXzZ_]+} $expression " " expression
    set bits {}
    foreach bit [regexp -all -inline {\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?} $expression] {
        lappend bits [regsub -all {\s} $bit ""]
    }
    return $bits
}

proc read_netlist {path} {
    set channel [open_text $path]
    set text [read $channel]
    close $channel
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text "" text
    if {[regexp -all {\mmodule\s} $text] != 1} { error "not a flat netlist of one module" }
    regexp {\mmodule\s+(\\\S+|\w+)} $text -> design

    set cells [dict create]
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$} $statement -> type inst body]} continue
        if {$type in {module input output inout wire reg assign supply0 supply1 tri}} continue
        set pins {}
        foreach {all pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            lappend pins $pin [net_bits $expression]
        }
        dict set cells $inst [list $type $pins]
    }
    if {![dict size $cells]} { error "no cell instances" }
    return [list $design $cells]
}

# Units of the cells on the far side of inst, toward its loads or its
# drivers, as {unit count}, and whether a cell there still waits for its own.
proc neighbour_votes {inst direction} {
    global cells loads drivers unit waiting output_pins
    set votes [dict create]
    set pending 0
    foreach {pin bits} [lindex [dict get $cells $inst] 1] {
        set outward [expr {$pin in $output_pins}]
        if {$outward != ($direction eq "loads")} continue
        foreach bit $bits {
            set map [expr {$outward ? $loads : $drivers}]
            if {![dict exists $map $bit]} continue
            foreach other [dict get $map $bit] {
                if {[dict exists $unit $other]} {
                    dict incr votes [dict get $unit $other]
                } elseif {[dict exists $waiting $other]} {
                    set pending 1
                }
            }
        }
    }
    return [list $votes $pending]
}

proc majority {votes} {
    set best ""
    set best_count 0
    foreach name [lsort -dictionary [dict keys $votes]] {
        if {[dict get $votes $name] > $best_count} {
            set best $name
            set best_count [dict get $votes $name]
        }
    }
    return $best
}

proc count_netlist {path} {
    global cells loads drivers unit waiting output_pins examples
    if {[catch {read_netlist $path} result]} { fail "$path: cannot read: $result" }
    lassign $result design cells

    # CONNECTIVITY
    set drivers [dict create]
    set loads [dict create]
    set unit [dict create]
    set waiting [dict create]
    set macros 0
    set physical 0
    set gates 0
    set ties 0
    set unknown {}
    dict for {inst cell} $cells {
        lassign $cell type pins
        switch -- [family $type] {
            macro                { incr macros; continue }
            tap - filler - decap { incr physical; continue }
            unknown              { lappend unknown "$inst $type" }
            clock_gate           { incr gates }
            tie                  { incr ties }
        }
        foreach {pin bits} $pins {
            foreach bit $bits {
                if {$pin in $output_pins} {
                    dict lappend drivers $bit $inst
                } else {
                    dict lappend loads $bit $inst
                }
            }
        }
        set name [named_unit $inst]
        if {$name eq ""} {
            dict set waiting $inst 1
        } else {
            dict set unit $inst $name
        }
    }
    if {[llength $unknown]} {
        foreach item [lrange [lsort -dictionary $unknown] 0 [expr {$examples - 1}]] {
            puts "units: $design: other: $item"
        }
        fail "$design: cells of no known type: [llength $unknown]"
    }

    # ATTRIBUTION
    # Each pass settles the cells whose neighbours on that side all have a
    # unit. A pass that settles none lets the rest vote with what they have,
    # which breaks loops and cells beside the ports and macros.
    set settled [dict create loads 0 drivers 0]
    foreach direction {loads drivers} {
        set partial 0
        while {[dict size $waiting]} {
            set ready {}
            dict for {inst _} $waiting {
                lassign [neighbour_votes $inst $direction] votes pending
                if {[dict size $votes] && (!$pending || $partial)} {
                    lappend ready $inst [majority $votes]
                }
            }
            if {![llength $ready]} {
                if {$partial} break
                set partial 1
                continue
            }
            set partial 0
            foreach {inst name} $ready {
                dict set unit $inst $name
                dict unset waiting $inst
                dict incr settled $direction
            }
        }
    }
    set unplaced [lsort -dictionary [dict keys $waiting]]
    foreach inst $unplaced {
        dict set unit $inst (none)
    }

    # COUNTS
    set flops [dict create]
    set others [dict create]
    dict for {inst name} $unit {
        dict incr flops $name 0
        dict incr others $name 0
        if {[family [lindex [dict get $cells $inst] 0]] in {flop latch}} {
            dict incr flops $name
        } else {
            dict incr others $name
        }
    }
    set kind_flops [dict create]
    set kind_others [dict create]
    foreach name [lsort -dictionary [dict keys $flops]] {
        puts [format "units: %s %s flops %d cells %d" $design $name [dict get $flops $name] [dict get $others $name]]
        regsub {_\d+$} $name {_*} kind
        dict incr kind_flops $kind [dict get $flops $name]
        dict incr kind_others $kind [dict get $others $name]
    }
    foreach kind [lsort -dictionary [dict keys $kind_flops]] {
        puts [format "unit_kinds: %s %s flops %d cells %d" $design $kind [dict get $kind_flops $kind] [dict get $kind_others $kind]]
    }
    set total_flops [tcl::mathop::+ 0 {*}[dict values $flops]]
    set total_others [tcl::mathop::+ 0 {*}[dict values $others]]
    puts [format "units: %s total flops %d cells %d sum %d" $design $total_flops $total_others [expr {$total_flops + $total_others}]]
    puts [format "units: %s clock_gates %d ties %d macros %d physical %d" $design $gates $ties $macros $physical]
    puts [format "units: %s: %d cells placed in a unit by their loads, %d by their drivers, %d by neither" \
        $design [dict get $settled loads] [dict get $settled drivers] [llength $unplaced]]
    foreach inst [lrange $unplaced 0 [expr {$examples - 1}]] {
        puts "units: $design: by neither: $inst [lindex [dict get $cells $inst] 0]"
    }
}

if {$layout ne ""} {
    if {![file readable $layout]} { fail "$layout not readable" }
    count_layout $layout
} else {
    if {![file readable $netlist]} { fail "$netlist not readable" }
    count_netlist $netlist
}
puts PASS
