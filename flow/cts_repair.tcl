# Timing repair behind the built tree, functional, shift and capture mode

source [file join [file dirname [info script]] timing_modes.tcl]
estimate_parasitics -placement

# The modes are repaired together, so hold padding for one is never taken
# back by the repair of another
report_worst_slack -min
report_worst_slack -max
repair_timing_helper
detailed_placement

estimate_parasitics -placement
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "%-12s setup %7.3f ns  hold %7.3f ns" $name \
    [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
report_clock_latency

source [file join [file dirname [info script]] clock_tree_checks.tcl]
