# ECO on the routed design: repair what sign-off still finds, route the
# changed nets again and write the design as the final one of its own variant

# Views and design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Every mode, as in the repair behind the tree
source [file join [file dirname [info script]] timing_modes.tcl]

# Parasitics: sign-off's own extraction, a file for each corner whose name
# begins with the corner's, where given, else the router's extraction. The
# shift scenes take the file of their corner.
proc read_parasitics { spef_dir } {
  if { $spef_dir eq "" } {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_eco.spef
  }
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    if { $spef_dir eq "" } {
      read_spef -corner $scene_name $::env(RESULTS_DIR)/6_eco.spef
      continue
    }
    set corner [regsub {^(shift|capture)_} $scene_name ""]
    set files [glob -nocomplain [file join $spef_dir ${corner}*.spef]]
    if { [llength $files] != 1 } {
      error "Expected one parasitics file for corner $corner in $spef_dir, found [llength $files]"
    }
    read_spef -corner $scene_name [lindex $files 0]
  }
}
set spef_dir [expr { [info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "" }]
read_parasitics $spef_dir

proc report_figures { stage } {
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, TNS %.3f ns" $stage \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
}
report_figures "before, on the parasitics read"

# Cells as they stand, to find what the repair touched
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair, each kind only where it is needed, so that the change stays small
remove_fillers
global_route -start_incremental
repair_design
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup
}
if { [sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement

# Nets of new, resized or moved cells lose their wires, so the router lays
# them again from the incremental global routes
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name]
       && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

read_parasitics ""
report_figures "after, on the router's extraction"

# Port nets
# The clock ports' buffers left each port on a net of its own and the port's
# name on the buffered net, which a netlist joins back to the port. Each port
# net takes the port's name again, and the buffered net a name of its own.
foreach port_name {clk s_axil_aclk} {
  set port_net [[$block findBTerm $port_name] getNet]
  if { [$port_net getName] eq $port_name } {
    continue
  }
  set buffered [$block findNet $port_name]
  if { $buffered eq "NULL" } {
    error "No net $port_name behind the port buffer"
  }
  $buffered rename "${port_name}_buffered"
  $port_net rename $port_name
}

# Final files of the variant
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
write_sdc -mode func $::env(RESULTS_DIR)/6_final.sdc
