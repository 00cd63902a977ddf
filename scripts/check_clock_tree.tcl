# Functional-mode clock tree: insertion delay and skew over every sink, one corner

set project_root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {verdict text} {
  puts "$verdict clock_tree_$::corner $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner [setting CORNER]
if {$corner ni {slow typ fast}} {
  set corner [expr {$corner eq "" ? "unset" : $corner}]
  finish FAIL "no figure: CORNER must be slow, typ or fast"
}
if {[catch {

# Corner views
# The kit's fast SRAM views are characterized at -55 C, the nearest to the cells' -40 C.
# Estimated wires follow the kit's min and max extraction rules, whose wire
# resistance lies about 17% and capacitance about 11% either side of nominal
# on Metal2 to Metal5.
set views {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C r 1.17 c 1.11}
  typ  {cells typ_1p20V_25C   macros typ_1p20V_25C   r 1.00 c 1.00}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C r 0.83 c 0.89}
}
set view [dict get $views $corner]
set max_insertion [setting MAX_INSERTION_NS 3.0]
set max_skew [setting MAX_SKEW_NS 0.6]

set layout_def [setting LAYOUT_DEF]
set netlist [setting LAYOUT_NETLIST]
set spef [setting SPEF]
set sdc [setting SDC_FILE constraints/func.sdc]
foreach required {FLOW_HOME PDK_ROOT} {
  if {[setting $required] eq ""} { error "$required is not set" }
}
if {$layout_def eq "" || ![file readable $layout_def]} { error "LAYOUT_DEF names no readable DEF" }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Macros that the layout uses
set macros {}
set handle [open $layout_def]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*-\s+\S+\s+(RM_IHPSG13_\w+)} $line -> master] && $master ni $macros} {
    lappend macros $master
  }
  if {[string match "END COMPONENTS*" $line]} break
}
close $handle

# Library views, one corner only
set lefs [setting LEF_FILES]
if {$lefs eq ""} {
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
  foreach master $macros { lappend lefs $kit/sg13g2_sram/lef/$master.lef }
}
set libs [setting LIB_FILES]
if {$libs eq ""} {
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib]
  foreach master $macros { lappend libs $kit/sg13g2_sram/lib/${master}_[dict get $view macros].lib }
}
foreach file [concat $lefs $libs] {
  if {![file readable $file]} { error "cannot read $file" }
}
# One corner a session: with several loaded, a generated clock's latency mixes them
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }

# Layout
if {$netlist ne ""} {
  set handle [open $layout_def]
  while {[gets $handle line] >= 0 && ![regexp {^DESIGN\s+(\S+)\s*;} $line -> top]} {}
  close $handle
  read_verilog $netlist
  link_design $top
  read_def -incremental $layout_def
} else {
  read_def $layout_def
}

# An unplaced cell would leave its wires out of the estimate
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { error "$unplaced instances are not placed" }

# Constraints, read from the project root as sign-off reads them
set ::clock_tree_built 1
set here [pwd]
cd $project_root
read_sdc $sdc
cd $here
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  set handle [open $platform/setRC.tcl]
  set rc [read $handle]
  close $handle
  foreach kind {clock signal} {
    if {![regexp "set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $rc -> resistance capacitance]} {
      error "no $kind wire RC in $platform/setRC.tcl"
    }
    set_wire_rc -$kind -resistance [expr {$resistance * [dict get $view r]}] \
      -capacitance [expr {$capacitance * [dict get $view c]}]
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement, wire R x[dict get $view r], C x[dict get $view c]"
}
sta::find_timing 1

# Sink pins by cell
# A sink is a pin that launches a register or latch output. A pin whose clock
# passes on to an output (clock gate, mux, buffer) is part of the tree instead.
proc sink_ports {cell} {
  if {[info exists ::sink_ports($cell)]} { return $::sink_ports($cell) }
  set launching {}
  set passing {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [[$arc_set from] name]
    switch -- [$arc_set role] {
      "Reg Clk to Q" - "Latch En to Q" {
        if {![dict exists $launching $from]} {
          dict set launching $from [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        }
      }
      combinational { lappend passing $from }
    }
  }
  set ports {}
  dict for {port edge} $launching {
    if {$port ni $passing} { lappend ports $port $edge }
  }
  set ::sink_ports($cell) $ports
  return $ports
}

# Clock arrivals at a pin
# Each clock path's tag names its clock and the source edge. Data arrivals
# carry no "(clock" mark and are skipped.
proc clock_arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) \(clock} [$path tag] -> clock edge]} {
      set arrival [expr {[$path arrival] * 1e9}]
      if {![dict exists $found "$clock $edge"] || $arrival > [dict get $found "$clock $edge"]} {
        dict set found "$clock $edge" $arrival
      }
    }
  }
  $paths finish
  return $found
}

# Source edges
# The arrival at the clock port holds the edge time and the source latency,
# so subtracting it leaves the tree's own delay. The bus clock's source latency
# is the chip divider's and is not part of our tree. The port's drive delay
# (from the constraints' driving cell) does count, as it grows with the load
# that the tree puts on the port.
set origin {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  set sources [$clock sources]
  if {[llength $sources] != 1} { error "clock $name has [llength $sources] sources" }
  foreach transition {rise fall} {
    set origin [dict merge $origin [clock_arrivals [lindex $sources 0] $transition]]
  }
}

# Sink latencies
set latency {}
set macro_latency {}
set unclocked 0
foreach inst [get_cells -hierarchical *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} continue
  foreach {port edge} [sink_ports $cell] {
    set pin [$inst find_pin $port]
    if {$pin eq "NULL"} continue
    set arrivals [clock_arrivals $pin $edge]
    if {![dict size $arrivals]} {
      incr unclocked
      continue
    }
    set is_macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
    dict for {key arrival} $arrivals {
      if {![dict exists $origin $key]} { error "no arrival at the source of clock [lindex $key 0]" }
      set clock [lindex $key 0]
      set name [get_full_name $pin]
      set delay [expr {$arrival - [dict get $origin $key]}]
      if {![dict exists $latency $clock $name] || $delay > [dict get $latency $clock $name]} {
        dict set latency $clock $name $delay
        if {$is_macro} { dict set macro_latency $clock $name $delay }
      }
    }
  }
}
if {![dict size $latency]} { error "no clocked sink found" }

# Parasitics cover the whole tree
if {$spef ne ""} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [regexp {^  \S} $line]
        || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> driver]} { error "unread annotation line: $line" }
    set driver_pin [sta::find_pin [string trim $driver]]
    if {$driver_pin eq "NULL"} { error "unannotated driver $driver not found" }
    # Dummy loads that the tree builder adds drive no net
    set net [$driver_pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
    if {[dict size [clock_arrivals $driver_pin rise]] || [dict size [clock_arrivals $driver_pin fall]]} {
      incr missing
    }
  }
  if {$missing} { error "$missing clock nets have no parasitics in the SPEF" }
}

# Figures per clock and over both trees
proc spread {pins} {
  set ordered [lsort -real -stride 2 -index 1 $pins]
  set earliest [lrange $ordered 0 1]
  set latest [lrange $ordered end-1 end]
  list [expr {[llength $pins] / 2}] [lindex $latest 1] [lindex $earliest 1] \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}] [lindex $latest 0] [lindex $earliest 0]
}

puts "corner $corner, [llength $libs] Liberty files, parasitics $parasitics"
puts "late arrivals with the constraints' derates, $unclocked register clock pins without a clock"
puts [format "%-18s %7s %10s %10s %8s  %s" clock sinks insertion earliest skew "latest sink, earliest sink"]
set rows {}
set all {}
dict for {clock pins} $latency {
  lappend rows $clock [spread $pins]
  set all [concat $all $pins]
}
if {[dict size $latency] > 1} {
  lappend rows together [spread $all]
}

# Macro clock pins are shown on their own too, to see where they sit in the window
set shown $rows
dict for {clock pins} $macro_latency {
  lappend shown "$clock macros" [spread $pins]
}

# Window by kind of pin: register clock pins alone, clock gate inputs and
# SRAM clock pins, to tell the SRAMs' planned advance from imbalance
set gate_latency {}
foreach inst [get_cells -hierarchical *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq "" || ![string match "*lgcp*" [get_name $cell]]} continue
  set pin [$inst find_pin CLK]
  dict for {key arrival} [clock_arrivals $pin rise] {
    set clock [lindex $key 0]
    dict set gate_latency $clock [get_full_name $pin] [expr {$arrival - [dict get $origin $key]}]
  }
}
dict for {clock pins} $latency {
  set flops {}
  dict for {name delay} $pins {
    if {![dict exists $macro_latency $clock $name]} { lappend flops $name $delay }
  }
  if {[llength $flops]} { lappend shown "$clock flops" [spread $flops] }
  if {[dict exists $gate_latency $clock]} {
    lappend shown "$clock gates" [spread [dict get $gate_latency $clock]]
  }
}

# Clock path of a sink back to its port: each driver with its master, place,
# arrival at its output, fanout and the distance to the next cell on the path
proc trace_sink {name key} {
  set pin [sta::find_pin $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lines {}
  for {set level 0} {$level < 40} {incr level} {
    set net [$pin net]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    set fanout [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
    if {$driver eq ""} {
      lappend lines [format "    port %-40s fanout %4d" [get_name $net] $fanout]
      break
    }
    set inst [$driver instance]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] load_x load_y
    set distance [expr {(abs($x - $load_x) + abs($y - $load_y)) / double($dbu)}]
    set arrivals [clock_arrivals $driver rise]
    set arrival [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] - [dict get $::origin $key] : -1}]
    lappend lines [format "    %-44s %-22s at %7.1f %7.1f  %6.3f ns  fanout %4d  %7.1f um to next" \
      [get_full_name $inst] [get_name [$inst liberty_cell]] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $arrival $fanout $distance]
    set next ""
    foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      set found [clock_arrivals $input rise]
      if {[dict exists $found $key] && ($next eq "" || [dict get $found $key] > [lindex $next 1])} {
        set next [list $input [dict get $found $key]]
      }
    }
    if {$next eq ""} break
    set pin [lindex $next 0]
  }
  return [join $lines "\n"]
}

set misses {}
set figures {}
foreach {clock figure} $shown {
  lassign $figure count insertion earliest skew latest_pin earliest_pin
  puts [format "%-18s %7d %10.3f %10.3f %8.3f  %s, %s" $clock $count $insertion $earliest $skew $latest_pin $earliest_pin]
  if {[string match "* macros" $clock] || [string match "* flops" $clock] || [string match "* gates" $clock]} continue
  lappend figures [format "%s %.3f/%.3f" $clock $insertion $skew]
  if {$insertion > $max_insertion} {
    lappend misses [format "%s insertion %.3f ns over %.1f" $clock $insertion $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend misses [format "%s skew %.3f ns over %.1f" $clock $skew $max_skew]
  }
}

foreach {clock figure} $rows {
  if {$clock eq "together" || ![dict exists $origin "$clock ^"]} continue
  lassign $figure count insertion earliest skew latest_pin earliest_pin
  puts "$clock latest sink $latest_pin"
  puts [trace_sink $latest_pin "$clock ^"]
  puts "$clock earliest sink $earliest_pin"
  puts [trace_sink $earliest_pin "$clock ^"]
}

set text "insertion/skew ns [join $figures {, }]"
if {[llength $misses]} {
  finish FAIL "$text: [join $misses {; }]"
}
finish PASS "$text (limits $max_insertion and $max_skew ns)"

} message]} {
  finish FAIL "no figure: $message"
}
