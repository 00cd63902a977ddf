# Spare cells, second stage: the flops of the leaves that took a spare flop,
# timed in every mode on sign-off's extraction of the first stage, must keep
# the floors; the stage adds no hold pad and stops instead. Antennas are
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

# Endpoints: the data and scan pins of every flop on a leaf that took a
# spare flop. The spare flop itself is held in reset with its data tied, so
# no path starts or ends at it.
set endpoints {}
set spare_flops 0
foreach flop [$block getInsts] {
  if { ![string match spare_x* [$flop getName]] || ![sequential $flop] } {
    continue
  }
  incr spare_flops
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
note "Spare check: $spare_flops spare flops, [dict size $endpoints] endpoints on their leaves"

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
  note "Spare check $stage: endpoints of the change at worst setup $worst_setup ns, hold $worst_hold ns"
  return [list $worst_setup $worst_hold]
}

lassign [report_endpoints $endpoints "on sign-off's extraction"] worst_setup worst_hold
note [format "Spare check, whole design on sign-off's extraction: setup %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if { $worst_setup ne "INF" && $worst_setup < $::env(SPARE_SETUP_FLOOR) } {
  error "An endpoint on a spare flop's leaf has $worst_setup ns of setup slack, under $::env(SPARE_SETUP_FLOOR)"
}
if { $worst_hold ne "INF" && $worst_hold < $::env(SPARE_HOLD_FLOOR) } {
  error "An endpoint on a spare flop's leaf has $worst_hold ns of hold slack, under $::env(SPARE_HOLD_FLOOR)"
}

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
  note "Spare check antenna round $antenna_rounds: $violations violations, [expr { [llength [$block getInsts]] - $before }] cells added"
}
note "Spare check: no antenna violation left after $antenna_rounds rounds of repair"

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
report_endpoints $endpoints "after antenna repair, on the router's extraction"
note [format "Spare check after antenna repair, whole design on the router's extraction: setup %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
write_sdc -mode func $::env(RESULTS_DIR)/6_final.sdc
close $::eco_log
