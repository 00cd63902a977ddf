# Clock tree balance, on wires estimated from global routes at the slow corner

# Three steps close the gaps that the tree's shape leaves. Roots whose sinks
# come early get delay cells ahead of the mux's functional input (A0), which
# the shift path through the stagger cells bypasses. Leaves that drive SRAM or
# flop clock pins themselves get delay cells ahead of their buffer. Then leaf
# buffers whose clock gates come early are made smaller, down to the size
# that brings their latest flop nearest the latest sink of the whole tree.

set block [ord::get_db_block]
set db [ord::get_db]

# Clock trunks run long on the upper metals, which an estimate from the
# placement alone prices far too high, so the design is routed globally first.
# The routes serve only this estimate.
set_propagated_clock [all_clocks]
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing

# Latest arrival of a rising edge at a pin, counted from the clock's port
set ::clock_origin {}
proc rise_arrival { pin } {
  set clock [lindex [get_property $pin clocks] 0]
  if { $clock eq "" } {
    return 0.0
  }
  set name [get_name $clock]
  if { ![dict exists $::clock_origin $name] } {
    set source [lindex [get_property $clock sources] 0]
    dict set ::clock_origin $name [get_property $source arrival_max_rise]
  }
  return [expr { [get_property $pin arrival_max_rise] - [dict get $::clock_origin $name] }]
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register and SRAM clock pins below an instance of the tree
proc tree_sinks { inst } {
  set sinks {}
  foreach load [net_loads [output_net $inst]] {
    set master [[$load getInst] getMaster]
    if { [$master getName] eq $::env(CLOCK_GATE_CELL) } {
      set sinks [concat $sinks [tree_sinks [$load getInst]]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc latest_below { inst } {
  set latest 0.0
  foreach sink [tree_sinks $inst] {
    set latest [expr { max($latest, [rise_arrival [sta_pin $sink]]) }]
  }
  return $latest
}

# A new size moves the pins off the net's global route, so the net is routed
# again before its delay is read
proc swap_master { inst master } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  global_route -start_incremental
  $inst swapMaster $master
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  $inst setDoNotTouch $kept
}

# Roots and their leaf buffers
set roots {}
foreach inst [$block getInsts] {
  if { [string match "u_clk_mux_*.u_cell" [$inst getName]] } {
    lappend roots $inst
  }
}
proc root_leaves { root } {
  set leaves {}
  foreach trunk [net_loads [output_net $root]] {
    set trunk_inst [$trunk getInst]
    if { [string match "u_clk_mux_*.u_cell" [$trunk_inst getName]] } {
      continue
    }
    foreach leaf [net_loads [output_net $trunk_inst]] {
      set leaf_inst [$leaf getInst]
      while { [regexp {_balance\d+$} [$leaf_inst getName]] } {
        set leaf_inst [[lindex [net_loads [output_net $leaf_inst]] 0] getInst]
      }
      lappend leaves $leaf_inst
    }
  }
  return $leaves
}

proc root_latest { root } {
  set latest 0.0
  foreach leaf [root_leaves $root] {
    set latest [expr { max($latest, [latest_below $leaf]) }]
  }
  return $latest
}

set target 0.0
foreach root $roots {
  set target [expr { max($target, [root_latest $root]) }]
}
puts [format "Clock balance: latest sink at %.3f ns" $target]

# Delay cells and then buffers as a finer step ahead of an input pin, while
# the latest sink below stays within the target. Returns the cells added.
set ::clock_delay_steps [lmap name [list $::env(CLOCK_DELAY_CELL) $::env(CLOCK_TRIM_CELL)] { $db findMaster $name }]
proc delay_ahead { input name latest_command target } {
  set block [ord::get_db_block]
  set count 0
  foreach master $::clock_delay_steps {
    while { $count < $::env(CLOCK_DELAY_LIMIT) } {
      global_route -start_incremental
      set source [$input getNet]
      set cell [odb::dbInst_create $block $master "${name}_balance$count"]
      set net [odb::dbNet_create $block "${name}_balance${count}_clk"]
      [$cell findITerm A] connect $source
      [$cell findITerm X] connect $net
      move_load $input $net
      lassign [pin_location $input] x y
      place_centred $cell $x $y
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing

      if { [{*}$latest_command] > $target } {
        global_route -start_incremental
        move_load $input $source
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        break
      }
      $cell setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# Root delay, ahead of the mux's functional input. No root passes the
# target, since leaf buffers can only be made slower.
foreach root $roots {
  set name "clk_tree_[regsub {^u_clk_mux_(.*)\.u_cell$} [$root getName] {\1}]"
  set count [delay_ahead [$root findITerm A0] $name [list root_latest $root] $target]
  puts [format "Clock balance: %-16s %d delay cells, latest sink at %.3f ns" $name $count \
    [root_latest $root]]
}

set target 0.0
foreach root $roots {
  set target [expr { max($target, [root_latest $root]) }]
}

# Leaves that drive SRAM or flop clock pins themselves keep a strong buffer
# for the clock slew limit, so they cannot be slowed by size. Without delay
# ahead of them, their direct sinks ran up to 0.6 ns ahead of the latest
# gated flop and set the skew alone. Delay cells bring the latest sink below
# each such leaf to the target, which leaves the SRAM pins one clock gate
# delay early, as planned.
proc direct_leaf { leaf } {
  foreach load [net_loads [output_net $leaf]] {
    if { [[[$load getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL) } {
      return 1
    }
  }
  return 0
}
set delayed 0
foreach root $roots {
  foreach leaf [root_leaves $root] {
    if { [direct_leaf $leaf] } {
      set before [latest_below $leaf]
      set count [delay_ahead [$leaf findITerm A] [$leaf getName] [list latest_below $leaf] $target]
      puts [format "Clock balance: %-24s %d delay cells, latest sink from %.3f to %.3f ns" \
        [$leaf getName] $count $before [latest_below $leaf]]
      incr delayed $count
    }
  }
}
puts "Clock balance: $delayed delay cells ahead of leaves with direct sinks"

set target 0.0
foreach root $roots {
  set target [expr { max($target, [root_latest $root]) }]
}

# Leaf buffer sizes, weakest last. A leaf buffer that drives SRAM or flop
# clock pins itself keeps to the sizes of CLOCK_DIRECT_LEAF_SIZES, which hold
# those edges within the clock slew limit. One that drives an SRAM clock pin
# keeps the first size: those nets run long to the SRAM's pin edge, and the
# global-route estimate read 0.40 ns of slew at such a pin where the routed
# net with a sg13g2_buf_4 had 0.62 ns, over the SRAM's 0.595 ns.
proc sram_leaf { leaf } {
  foreach load [net_loads [output_net $leaf]] {
    if { [[[$load getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
set sizes [lmap name $::env(CLOCK_LEAF_SIZES) { $db findMaster $name }]
set direct_sizes [lmap name $::env(CLOCK_DIRECT_LEAF_SIZES) { $db findMaster $name }]
set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $report [format "%-24s %-14s %9s %9s" leaf size before after]
set resized 0
foreach root $roots {
  foreach leaf [root_leaves $root] {
    set choices [expr { [direct_leaf $leaf] ? $direct_sizes : $sizes }]
    if { [sram_leaf $leaf] } {
      set choices [lrange $sizes 0 0]
    }

    set before [latest_below $leaf]
    set kept [$leaf getMaster]
    set latest $before
    foreach master [lrange $choices [expr { [lsearch $choices $kept] + 1 }] end] {
      swap_master $leaf $master
      set now [latest_below $leaf]
      if { $now > $target } {
        break
      }
      set kept $master
      set latest $now
    }
    if { [$leaf getMaster] ne $kept } {
      swap_master $leaf $kept
    }
    if { $kept ne [lindex $sizes 0] } {
      incr resized
    }
    puts $report [format "%-24s %-14s %9.3f %9.3f" [$leaf getName] [$kept getName] $before $latest]
  }
}
close $report
puts "Clock balance: $resized leaf buffers made smaller"

set earliest $target
foreach root $roots {
  foreach leaf [root_leaves $root] {
    foreach sink [tree_sinks $leaf] {
      set earliest [expr { min($earliest, [rise_arrival [sta_pin $sink]]) }]
    }
  }
}
puts [format "Clock balance: sinks from %.3f to %.3f ns, skew %.3f ns" $earliest $target \
  [expr { $target - $earliest }]]
