# Port timing of the block, flat or as its timing model, for the arc comparison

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
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
read_sdc [setting ARCS_SDC]

# Measurements
# Each bus gets a zero port delay against the clock of the first of its clock ports that has one in
# this mode. An input's setup is then its path less the capture clock's latency plus the register's
# own setup time, and its hold the reverse, as a timing model states them.
proc clock_on {port} {
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_full_name $source] eq $port} {
        return $clock
      }
    }
  }
  return ""
}

set out [open [setting ARCS_OUT] w]
foreach {kind bus clock_ports} [setting ARCS] {
  set clock ""
  set clock_port $clock_ports
  foreach port [split $clock_ports ,] {
    if {[set clock [clock_on $port]] ne ""} {
      set clock_port $port
      break
    }
  }
  set ports [get_ports -quiet ${bus}*]
  if {![llength $ports]} {
    error "no port $bus"
  }
  if {$clock eq ""} {
    puts $out "$kind\t$bus\t$clock_port\tmax\t-"
    puts $out "$kind\t$bus\t$clock_port\tmin\t-"
    continue
  }
  foreach side {max min} {
    if {$kind eq "input"} {
      set_input_delay 0 -clock $clock $ports
      set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    } else {
      set_output_delay 0 -clock $clock $ports
      set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
    }
    set values {}
    foreach end $ends {
      if {![$end is_check] && ![$end is_output_delay]} continue
      if {[$end target_clk] ne $clock} continue
      if {$kind eq "input" && $side eq "max"} {
        set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
      } elseif {$kind eq "input"} {
        set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
      } else {
        set value [$end data_arrival_time]
      }
      lappend values [expr {$value * 1e9}]
      puts [format "%s %s %s: %s %.4f ns" $kind $bus $side [get_full_name [$end pin]] [lindex $values end]]
    }
    if {![llength $values]} {
      set value -
    } elseif {$kind eq "output" && $side eq "min"} {
      set value [format %.4f [tcl::mathfunc::min {*}$values]]
    } else {
      set value [format %.4f [tcl::mathfunc::max {*}$values]]
    }
    puts $out "$kind\t$bus\t$clock_port\t$side\t$value"
  }
  if {$kind eq "input"} {
    unset_input_delay -clock $clock $ports
  } else {
    unset_output_delay -clock $clock $ports
  }
}
close $out

} message]} {
  puts "Error: $message"
  exit 1
}
