set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh sim_cells.tcl OUT_DIR"
  exit 2
}
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set kit_files [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $kit_files] != 5} {
  puts stderr "sim_cells: expected five RVT model files in $model_dir, found [llength $kit_files]"
  exit 1
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# SPLIT THE KIT MODELS
# Each cell sits between `celldefine and `endcelldefine. Clock gates go to their
# own text so that the reset check can replace them.
set cells ""
set gates ""
set gate_names {}
foreach path [concat $kit_files [list $model_dir/empty.v]] {
  set block ""
  set name ""
  foreach line [split [read_text $path] "\n"] {
    if {[string match "`celldefine*" $line]} {
      set block "$line\n"
      set name ""
      continue
    }
    if {$block eq ""} {
      # Primitives, time scales and the plain modules of empty.v
      append cells "$line\n"
      continue
    }
    append block "$line\n"
    regexp {^module\s+(\w+)} $line -> name
    if {[string match "`endcelldefine*" $line]} {
      if {[string match ICG* $name]} {
        append gates $block
        lappend gate_names $name
      } else {
        append cells $block
      }
      set block ""
    }
  }
}
if {[llength $gate_names] == 0} {
  puts stderr "sim_cells: no clock gate found in the kit models"
  exit 1
}

# LVT AND SLVT
# The kit ships RVT models only. The other flavours have the same function under
# another suffix, and the primitives are guarded against a second definition.
proc flavours {text} {
  set all $text
  foreach vt {L SL} {
    append all [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $text]
  }
  return $all
}

file mkdir $out_dir
write_text $out_dir/cells.v "`timescale 1ns/10ps\n[flavours $cells]"
write_text $out_dir/icg.v "`timescale 1ns/10ps\n[flavours $gates]"

# CLOSED CLOCK GATES
# The latch starts at 0 and stays there while the clock is high or unknown, so a
# gate is closed at power-up until its enable is sampled with the clock low.
set closed "`timescale 1ns/10ps\n"
foreach name $gate_names {
  append closed [string map [list @NAME@ $name] {
module @NAME@ (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_latch = 1'b0;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;
endmodule
}]
}
write_text $out_dir/icg_closed.v [flavours $closed]

# CELLS FOR ACTIVITY
# The simulator leaves library cells (`celldefine or a specify block) out of
# its activity file, so their pins would get no activity. These copies are
# plain modules, and each delayed input that the timing checks drove follows
# its pin.
proc without_timing {text} {
  set out ""
  set in_specify 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*`(end)?celldefine} $line]} {
      continue
    }
    if {[regexp {^\s*specify\s*$} $line]} {
      set in_specify 1
      continue
    }
    if {$in_specify} {
      if {[regexp {^\s*endspecify} $line]} {
        set in_specify 0
      }
      continue
    }
    append out "$line\n"
    if {[regexp {^\s*wire\s+(.*);} $line -> names]} {
      foreach name [split [string map {" " ""} $names] ,] {
        if {[regexp {^delayed_([A-Z]+)$} $name -> pin]} {
          append out "\tbuf ($name, $pin);\n"
        }
      }
    }
  }
  return $out
}
write_text $out_dir/activity_cells.v "`timescale 1ns/10ps\n[flavours [without_timing $cells$gates]]"
puts "sim_cells: [llength $gate_names] clock gates in three flavours, models in $out_dir"
