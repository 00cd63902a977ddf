# Worst setup and hold of the final layout with the kit's own cell Liberty, one mode and corner a session
#
# Sign-off reads the cells' Liberty from the layout flow's platform. The kit ships a later revision, which is
# slower on some paths, so this report times the same netlist and parasitics with it. It gives figures and no
# verdict.

foreach required {PDK_ROOT NETLIST SPEF MODE CORNER} {
  if {![info exists ::env($required)] || $::env($required) eq ""} {
    puts "kit timing: $required is not set"
    exit 1
  }
}
set project_root [file dirname [file dirname [file normalize [info script]]]]

# Corner views
set views {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   macros typ_1p20V_25C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}
set view [dict get $views $::env(CORNER)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $view macros].lib
}

# Design, constraints and parasitics
read_verilog $::env(NETLIST)
link_design fbrx_align
set ::clock_tree_built 1
cd $project_root
read_sdc constraints/$::env(MODE).sdc
read_spef $::env(SPEF)

set revision "unknown"
set handle [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view cells].lib]
while {[gets $handle line] >= 0} {
  if {[regexp {revision : "\$Revision: ([0-9.]+)} $line -> revision]} break
}
close $handle
puts [format "kit timing: mode %s, corner %s, cell Liberty revision %s, setup %.3f ns, hold %.3f ns" \
  $::env(MODE) [dict get $view cells] $revision [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -format end -group_path_count 3
