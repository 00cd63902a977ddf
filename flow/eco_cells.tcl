# Cells and nets of a functional ECO on a routed design: names, new cells on
# free sites between the fillers, and the nets that must be routed again

proc open_report { path } {
  set ::eco_log [open $path w]
}

proc note { text } {
  puts $text
  puts $::eco_log $text
}

# An instance by its name as a netlist or the chain file gives it, where the
# database holds brackets escaped
proc inst_named { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" && [string first "\\" $name] < 0 } {
    set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "No instance $name"
  }
  return $inst
}

proc pin_net { inst_name pin } {
  set net [[[inst_named $inst_name] findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

# A flop by its register name, such as u_lite.cmd_addr[2]. Instance names hold
# the brackets escaped, and the kind of flop after the register name.
proc register_inst { register } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "${register}\$_" [string map {\\ ""} [$inst getName]]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "Expected one flop for $register, found [llength $found]"
  }
  return [lindex $found 0]
}

proc register_pin_net { register pin } {
  set net [[[register_inst $register] findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "$register/$pin is not connected"
  }
  return $net
}

# The net driven by an output pin that the netlist of release 1.1 gives by its
# driver, so that a change of that netlist stops the script
proc driven_net { inst_name pin } {
  return [pin_net $inst_name $pin]
}


# New cells and nets
set ::new_insts {}
set ::touched_nets {}
proc touch { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::touched_nets [$net getName] $net
  }
}
proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    error "Net $name exists already"
  }
  touch $net
  return $net
}
proc new_cell { master_name name connections } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "No master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    error "Instance $name exists already"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend ::new_insts $inst
  return $inst
}
proc reconnect { inst pin net } {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}


# Each new cell then takes the run of fillers nearest to that point that is
# wide enough, so that it lands on free sites and nothing else moves. The
# sites left over are filled again at the end.
proc index_fillers {} {
  set block [ord::get_db_block]
  set ::fill_rows {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      dict lappend ::fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  dict for {y fills} $::fill_rows {
    dict set ::fill_rows $y [lsort -integer -index 0 $fills]
  }
  set ::row_orient {}
  foreach row [$block getRows] {
    dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set ::fill_removed {}
}

proc place_on_fill { inst } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] target_x target_y
  set best ""
  dict for {row_y fills} $::fill_rows {
    set row_cost [expr { abs($row_y - $target_y) }]
    if { $row_cost > 40 * $height } {
      continue
    }
    set run_start -1
    set run_end -1
    set first 0
    for { set index 0 } { $index <= [llength $fills] } { incr index } {
      set fill [lindex $fills $index]
      if { $index < [llength $fills] && [lindex $fill 0] == $run_end } {
        set run_end [expr { [lindex $fill 0] + [lindex $fill 1] }]
        continue
      }
      # A run ends: try every filler edge in it as the cell's left edge
      for { set start $first } { $start < $index } { incr start } {
        set left [lindex $fills $start 0]
        if { $left + $width > $run_end } {
          break
        }
        set cost [expr { abs($left - $target_x) + $row_cost }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $row_y $left]
        }
      }
      if { $index < [llength $fills] } {
        set first $index
        set run_start [lindex $fill 0]
        set run_end [expr { $run_start + [lindex $fill 1] }]
      }
    }
  }
  if { $best eq "" } {
    error "No free sites near [$inst getName]"
  }
  lassign $best cost row_y left
  set kept {}
  foreach fill [dict get $::fill_rows $row_y] {
    lassign $fill x fill_width fill_inst
    if { $x < $left + $width && $x + $fill_width > $left } {
      lappend ::fill_removed [$fill_inst getName]
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_rows $row_y $kept
  $inst setOrient [dict get $::row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}


proc load_count { net } {
  return [llength [net_loads $net]]
}


set ::pin_load {}
proc cluster_load { items } {
  set wire_per_dbu [expr { $::env(CLOCK_WIRE_CAP) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  set pins 0.0
  foreach item $items {
    set master [[[lindex $item 0] getInst] getMaster]
    set name "[$master getName]/[[[lindex $item 0] getMTerm] getName]"
    if { ![dict exists $::pin_load $name] } {
      set caps [lmap port [get_lib_pins "*/$name"] { get_property $port capacitance }]
      dict set ::pin_load $name [expr { 1000.0 * [tcl::mathfunc::max {*}$caps] }]
    }
    set pins [expr { $pins + [dict get $::pin_load $name] }]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { $pins + $span * $wire_per_dbu }]
}

