# Total power of each group of the text power report, in watts, or an empty
# dict where the report has no such table.
proc power_totals {} {
  with_output_to_variable report {report_power -digits 6}
  set totals [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]
        && [string is double -strict $total]} {
      dict set totals $group $total
    }
  }
  return $totals
}
