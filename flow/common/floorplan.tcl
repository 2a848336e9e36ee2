proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# A hard placement blockage with the rows under it removed, so that neither
# cells nor taps land there. Rows are cut before tapcell, which caps the ends.
proc keep_out {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set box [list [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]]
  lassign $box left bottom right top
  odb::dbBlockage_create $block {*}$box

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $top || [$row_box yMax] <= $bottom
        || [$row_box xMin] >= $right || [$row_box xMax] <= $left} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set row_left [$row_box xMin]
    set row_right [$row_box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($left - $row_left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_left $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Places a cell FIRM in the row whose top edge is at y_top, at the first free
# sites at or east of x, so that it needs no legalisation.
proc place_beside_pin {inst x y_top} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != [dbu $y_top] || [$box xMin] > [dbu $x] || [$box xMax] < [dbu $x]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (([dbu $x] - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    while {$left + $width <= [$box xMax]} {
      set busy 0
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other isPlaced] && [$other_box xMin] < $left + $width && [$other_box xMax] > $left
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          set busy 1
          break
        }
      }
      if {!$busy} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
      incr left $site_width
    }
  }
  error "no free sites for [$inst getName] near $x"
}
