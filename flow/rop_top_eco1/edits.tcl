# Edits of a functional patch on a routed database. The patch file calls these
# procs with the gates of each changed cone, named by the database's own
# registers, macro pins and ports at its leaves.

set eco_block [ord::get_db_block]
set eco_new_cells {}
set eco_new_registers {}
set eco_old_nets {}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_inst {name} {
  set inst [$::eco_block findInst [eco_escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::eco_block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# A pin's net, made if the pin has none
set eco_pin_nets 0

proc eco_pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block "eco1_pin_net_[incr ::eco_pin_nets]"]
    $iterm connect $net
  }
  return $net
}

# The database keeps the brackets of a register's name escaped, as the
# released registers have them, so that the DEF, the netlist and the SPEF all
# name the new ones alike.
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::eco_block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block $name]
      }
      return $net
    }
    new {
      return [eco_pin_net [eco_iterm [eco_inst $name] $pin]]
    }
    pin {
      return [eco_leaf [eco_pin_net [eco_iterm [eco_inst $name] $pin]]]
    }
    layout {
      set net [$::eco_block findNet $name]
      if {$net eq "NULL"} {
        set net [$::eco_block findNet [eco_escaped $name]]
      }
      if {$net eq "NULL"} {
        error "eco: no net $name in the layout"
      }
      return [eco_leaf $net]
    }
    port {
      set bterm [$::eco_block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [eco_leaf [$bterm getNet]]
    }
  }
  error "eco: unknown reference $reference"
}

# LEAF BUFFERS
# The patch reads each released net through a buffer of its own beside the
# net's driver. The released driver then sees one small load, and every new
# wire is driven by a new cell, which the repair may size and buffer while
# the released cells stay as they are.
set eco_leaf_buffer BUFx2_ASAP7_75t_R
set eco_leaves [dict create]
set eco_leaf_cells {}

proc eco_leaf {net} {
  set key [$net getName]
  if {[dict exists $::eco_leaves $key]} {
    return [dict get $::eco_leaves $key]
  }
  set name "eco1_leaf_[dict size $::eco_leaves]"
  set inst [odb::dbInst_create $::eco_block [eco_master $::eco_leaf_buffer] $name]
  [eco_iterm $inst A] connect $net
  set output [odb::dbNet_create $::eco_block "${name}_net"]
  [eco_iterm $inst Y] connect $output
  set box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
    }
  }
  if {$box eq ""} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
    }
  }
  if {$box eq ""} {
    error "eco: net $key has no driver to put its buffer beside"
  }
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  lappend ::eco_leaf_cells $inst
  dict set ::eco_leaves $key $output
  return $output
}

# NEW CELLS

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::eco_block [eco_master $master] $name]
  lappend ::eco_new_cells $inst
}

proc eco_connect {name pin reference} {
  [eco_iterm [eco_inst $name] $pin] connect [eco_net $reference]
}

# A new register is a scan flop of its clock's reference register, clocked
# from the same leaf net and put into the chain just ahead of it.
proc eco_register {name synth_master reference} {
  set reference_inst [eco_inst $reference]
  set master_name [[$reference_inst getMaster] getName]
  if {![regexp {^SDFHx\d+_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    error "eco: reference $reference is a $master_name, not a scan flop"
  }
  set inst [odb::dbInst_create $::eco_block [eco_master SDFHx1_ASAP7_75t_$vt] [eco_escaped $name]]
  foreach pin {CLK SE} {
    [eco_iterm $inst $pin] connect [[eco_iterm $reference_inst $pin] getNet]
  }
  lappend ::eco_new_cells $inst
  lappend ::eco_new_registers [list $inst $reference_inst]
}

proc eco_connect_register {name pin reference} {
  [eco_iterm [eco_inst $name] $pin] connect [eco_net $reference]
}

proc eco_stitch_registers {} {
  foreach pair $::eco_new_registers {
    lassign $pair inst reference_inst
    set scan_in [eco_iterm $reference_inst SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [eco_iterm $inst SI] connect $chain_net
    $scan_in connect [eco_pin_net [eco_iterm $inst QN]]
  }
}

# ENDPOINTS

proc eco_endpoint {name pin reference} {
  set iterm [eco_iterm [eco_inst $name] $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend ::eco_old_nets $old_net
  }
  $iterm connect [eco_net $reference]
}

proc eco_endpoint_port {name reference} {
  error "eco: output port $name changes, which this script does not handle"
}

# DEAD GATES

# Gates whose outputs no longer reach a pin or port go, and then the gates
# behind them. Registers, macros and the tree are never touched.
proc eco_is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP|FILL|DECAP)} [$master getName]]}]
}

proc eco_net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc eco_sweep {} {
  set removed {}
  set work $::eco_old_nets
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[catch {$net getName}] || [eco_net_is_read $net]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![eco_is_gate $driver]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_net_is_read [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      } else {
        lappend outputs $pin_net
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend work {*}$inputs
  }
  return $removed
}

# PLACES

# Each new cell starts at the mean of the placed pins on its nets, twice over
# so that cells between new cells follow, and the legaliser moves it from there.
proc eco_seed_places {} {
  foreach pass {1 2 3} {
    foreach inst $::eco_new_cells {
      if {[lsearch -exact $::eco_leaf_cells $inst] >= 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $::eco_new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "eco: [$inst getName] has no placed neighbour"
    }
  }
}
