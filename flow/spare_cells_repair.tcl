# Release 1.3, second stage: the new scan hops and the flops of the leaves
# that took a spare flop, timed in every mode on sign-off's extraction of the
# first stage, get hold pads where they are short of the margin. Antennas are
# repaired and the nets routed again until none is left, then the design is
# filled and written.

# Views, design and modes
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(SPARE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] timing_modes.tcl]
source [file join [file dirname [info script]] clock_cluster.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]
open_report $::env(REPORTS_DIR)/6_spare_cells_repair.rpt

set block [ord::get_db_block]

# Sign-off's extraction, a file for each corner whose name begins with the
# corner's; the shift and capture scenes take the file of their corner
foreach scene [get_scenes] {
  set corner [regsub {^(shift|capture)_} [get_name $scene] ""]
  set files [glob -nocomplain [file join $::env(SPARE_SPEF_DIR) ${corner}*.spef]]
  if { [llength $files] != 1 } {
    error "Expected one parasitics file for corner $corner in $::env(SPARE_SPEF_DIR), found [llength $files]"
  }
  read_spef -corner [get_name $scene] [lindex $files 0]
}

proc sequential { inst } {
  return [regexp {^sg13g2_(s?df|dlh|dll|s?lgcp)|^RM_} [[$inst getMaster] getName]]
}

# Endpoints: each spare flop's scan data, the scan data of the flop after it,
# and the data pins of every flop on a leaf that took a spare flop
set chains_file [open $::env(SPARE_CHAINS_IN)]
set chain_rows {}
while { [gets $chains_file line] >= 0 } {
  if { ![string match "#*" $line] && [string trim $line] ne "" } {
    lappend chain_rows $line
  }
}
close $chains_file

set endpoints {}
set spare_flops 0
for { set index 0 } { $index < [llength $chain_rows] } { incr index } {
  lassign [lindex $chain_rows $index] chain order name group
  if { ![string match spare_* $name] } {
    continue
  }
  incr spare_flops
  set flop [inst_named $name]
  dict set endpoints $name/SCD [$flop findITerm SCD]
  lassign [lindex $chain_rows [expr { $index + 1 }]] next_chain next_order next_name
  if { $next_chain eq $chain } {
    set next [inst_named $next_name]
    dict set endpoints "[$next getName]/SCD" [$next findITerm SCD]
  }
  foreach load [net_loads [[$flop findITerm CLK] getNet]] {
    set inst [$load getInst]
    if { $inst eq $flop || ![sequential $inst] } {
      continue
    }
    foreach pin {D SCD} {
      set iterm [$inst findITerm $pin]
      if { $iterm ne "NULL" } {
        dict set endpoints "[$inst getName]/$pin" $iterm
      }
    }
  }
}
note "Spare repair: $spare_flops spare flops, [dict size $endpoints] endpoints"

# Slack of an endpoint, the worst over every mode and corner
proc endpoint_slack { iterm kind } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set slack [get_property [get_pins -quiet $name] $kind]
  return [expr { $slack eq "" ? "INF" : $slack }]
}

proc report_endpoints { endpoints stage } {
  set worst_setup INF
  set worst_hold INF
  dict for {name iterm} $endpoints {
    set setup [endpoint_slack $iterm slack_max]
    set hold [endpoint_slack $iterm slack_min]
    puts $::eco_log [format "  %-60s setup %8s hold %8s" $name $setup $hold]
    if { $setup ne "INF" && ($worst_setup eq "INF" || $setup < $worst_setup) } {
      set worst_setup $setup
    }
    if { $hold ne "INF" && ($worst_hold eq "INF" || $hold < $worst_hold) } {
      set worst_hold $hold
    }
  }
  note "Spare repair $stage: endpoints of the change at worst setup $worst_setup ns, hold $worst_hold ns"
  return [list $worst_setup $worst_hold]
}

lassign [report_endpoints $endpoints "before"] worst_setup worst_hold
note [format "Spare repair before, whole design: setup %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if { $worst_setup ne "INF" && $worst_setup < $::env(SPARE_SETUP_MARGIN) } {
  error "An endpoint of the spare cells has $worst_setup ns of setup slack, under $::env(SPARE_SETUP_MARGIN)"
}

# Hold pads: a delay cell ahead of each endpoint short of the margin, on free
# sites next to it, in rounds until every endpoint has the margin
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
index_fillers
set pads 0
for { set round 1 } { $round <= 3 } { incr round } {
  set short {}
  dict for {name iterm} $endpoints {
    set hold [endpoint_slack $iterm slack_min]
    if { $hold ne "INF" && $hold < $::env(SPARE_HOLD_MARGIN) } {
      lappend short $iterm
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  foreach iterm $short {
    incr pads
    set old_net [$iterm getNet]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pad [insert_buffer -buffer_cell $::env(SPARE_HOLD_CELL) -load_pins [get_pins $pin_name] \
      -buffer_name spare_hold_$pads -net_name spare_hold_net_$pads]
    set pad_inst [$block findInst [get_full_name $pad]]
    lassign [pin_location $iterm] x y
    place_centred $pad_inst $x $y
    place_on_fill $pad_inst
    lappend ::new_insts $pad_inst
    touch $old_net
    touch [$iterm getNet]
  }
  note "Spare repair round $round: [llength $short] hold pads"
}

# Routing of what changed, then antennas until none is left
if { [llength $::new_insts] > 0 } {
  detailed_placement
  dict for {name net} $::touched_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_net_routing -layers Metal2-Metal5 [dict values $::touched_nets]
}
global_route -end_incremental
if { [llength $::new_insts] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_spare_cells_repair_drc.rpt
}
note "Spare repair: $pads hold pads, [dict size $::touched_nets] nets routed again"

set antenna_rounds 0
while { [set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_spare_antennas.rpt]] > 0 } {
  incr antenna_rounds
  if { $antenna_rounds > 4 } {
    error "$violations antenna violations left after four rounds of repair"
  }
  set before [llength [$block getInsts]]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 10
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst getPlacementStatus] ne "LOCKED" } {
      index_fillers
      place_on_fill $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_spare_cells_antenna_drc.rpt
  note "Spare repair antenna round $antenna_rounds: $violations violations, [expr { [llength [$block getInsts]] - $before }] cells added"
}
note "Spare repair: no antenna violation left after $antenna_rounds rounds of repair"

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

# Timing after the repair on the router's extraction, for the record
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_spare.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(RESULTS_DIR)/6_spare.spef
}
report_endpoints $endpoints "after, on the router's extraction"
note [format "Spare repair after, whole design on the router's extraction: setup %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
write_sdc -mode func $::env(RESULTS_DIR)/6_final.sdc
close $::eco_log
