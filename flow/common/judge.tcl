proc area_of_rows {} {
  set total 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set total [expr {$total + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $total
}

# Nets whose guides on the given layers cross the vertical line x within
# y_low..y_high, read from a guide file. Coordinates are database units.
proc nets_across {guide_file x y_low y_high layers} {
  set count 0
  set handle [open $guide_file]
  set crossing 0
  while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1} {
      set token [lindex $fields 0]
      if {$token eq ")"} {
        incr count $crossing
      } elseif {$token ne "("} {
        set crossing 0
      }
    } elseif {[llength $fields] == 5} {
      lassign $fields x1 y1 x2 y2 layer
      if {[lsearch -exact $layers $layer] >= 0 && $x1 <= $x && $x2 >= $x
          && $y2 > $y_low && $y1 < $y_high} {
        set crossing 1
      }
    }
  }
  close $handle
  return $count
}

# Each passage is {name x y_low y_high layers}: a cut across which the nets
# that pass are counted against the tracks of those layers.
proc judge_placement {passages} {
  set block [ord::get_db_block]
  set summary [open [report_path place_summary.txt] w]

  # AREA
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  puts $summary [format "die_um %.3f x %.3f" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
  puts $summary [format "cell_area_um2 %.0f" $cells]
  puts $summary [format "macro_area_um2 %.0f" $macros]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cells + $macros) / $core_area}]]
  puts $summary [format "utilization_with_taps_pct %.1f" [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
  puts $summary [format "placement_density_pct %.1f" [expr {100.0 * ($cells + $taps) / [area_of_rows]}]]

  # TIMING
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full -fields {fanout capacitance} \
    > [report_path place_setup.rpt]
  puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $summary [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

  # ROUTING
  # Global routing here only judges the placement. The router starts afresh later.
  set congestion [report_path place_congestion.rpt]
  file delete $congestion
  global_route -allow_congestion -congestion_report_file $congestion -verbose
  set guides [report_path place.guide]
  write_guides $guides
  foreach passage $passages {
    lassign $passage name x y_low y_high layers
    set tracks 0
    foreach layer $layers {
      set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
      incr tracks [expr {int(($y_high - $y_low) / $pitch)}]
    }
    set nets [nets_across $guides [dbu $x] [dbu $y_low] [dbu $y_high] $layers]
    puts $summary [format "%s_nets %d of %d tracks on %s" $name $nets $tracks [join $layers {, }]]
  }
  set overflow_total 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set text [read $handle]
    close $handle
    set overflow_total [regexp -all {bbox} $text]
  }
  puts $summary "global_route_overflow_markers $overflow_total"
  close $summary
}
