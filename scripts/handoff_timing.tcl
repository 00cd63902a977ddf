# Worst paths of the final netlist in one mode at one corner, all paths and register to register

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

if {[catch {

# Design
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
read_verilog [setting NETLIST]
link_design [setting TOP]
set spef [setting SPEF]
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc [setting MODE_SDC]

# Worst paths
# Registers are all that the timer counts as such, the SRAMs among them.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
if {![llength $launch] || ![llength $capture]} {
  error "no registers"
}

set out [open [setting TIMING_OUT] w]
foreach {side check} {max setup min hold} {
  foreach {paths limits} [list all {} registers [list -from $launch -to $capture]] {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$limits] {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      error "no $check path for $paths"
    }
    set slack [expr {[$worst slack] * 1e9}]
    set startpoint [get_full_name [get_property $worst startpoint]]
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts $out [join [list $check $paths [format %.4f $slack] $startpoint $endpoint] \t]
    puts [format "%s %s: %.4f ns from %s to %s" $check $paths $slack $startpoint $endpoint]
  }
}
close $out

} message]} {
  puts "Error: $message"
  exit 1
}
