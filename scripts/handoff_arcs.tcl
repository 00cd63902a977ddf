# Port timing of the block, flat or as its timing model, bit by bit for the arc comparison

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

# Groups
# Each group is a name, its clock port and its port patterns joined by commas. Clock ports and the
# ports named in SKIP_PORTS (the resets, which carry bounds and no clocked budget) stay out.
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

set skipped {}
foreach port [all_inputs] {
  if {[clock_on [get_full_name $port]] ne ""} {
    lappend skipped [get_full_name $port]
  }
}
if {[info exists ::env(SKIP_PORTS)]} {
  lappend skipped {*}$::env(SKIP_PORTS)
}

# Port of a bit
proc port_name {bit} {
  regsub {\[\d+\]$} $bit {} name
  return $name
}

# Zero port delays against the group's clock, so that an input's setup is its path less the capture
# clock's latency plus the register's own setup time, and its hold the reverse, as a timing model
# states them. An output's delays are its arrival times from the clock edge at the port.
proc measure {end kind side} {
  if {$kind eq "input" && $side eq "max"} {
    return [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e9}]
  } elseif {$kind eq "input"} {
    return [expr {([$end target_clk_delay] - [$end data_arrival_time] + [$end margin]) * 1e9}]
  }
  return [expr {[$end data_arrival_time] * 1e9}]
}

set out [open [setting ARCS_OUT] w]
set measured 0
foreach {group clock_port patterns} [setting ARC_GROUPS] {
  set clock [clock_on $clock_port]
  if {$clock eq ""} {
    error "group $group: no clock on port $clock_port"
  }
  set bits {}
  foreach pattern [split $patterns ,] {
    foreach port [get_ports -quiet $pattern] {
      set bit [get_full_name $port]
      if {[port_name $bit] ni $skipped && $bit ni $skipped && $bit ni $bits} {
        lappend bits $bit
      }
    }
  }
  if {![llength $bits]} {
    error "group $group: no port matches $patterns"
  }

  foreach bit $bits {
    set port [get_ports $bit]
    set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    if {$kind eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    foreach side {max min} {
      if {$kind eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      set value -
      set pin -
      foreach end $ends {
        if {![$end is_check] && ![$end is_output_delay]} continue
        if {[$end target_clk] ne $clock} continue
        set candidate [measure $end $kind $side]
        if {$value ne "-"} {
          if {$kind eq "output" && $side eq "min" ? $candidate >= $value : $candidate <= $value} continue
        }
        set value $candidate
        set pin [get_full_name [expr {$kind eq "input" ? [$end pin] : [get_property $end startpoint]}]]
      }
      if {$value ne "-"} {
        set value [format %.4f $value]
        incr measured
      }
      puts $out [join [list $group [port_name $bit] $bit $kind $clock_port $side $value $pin] \t]
    }
    if {$kind eq "input"} {
      unset_input_delay -clock $clock $port
    } else {
      unset_output_delay -clock $clock $port
    }
  }
}
close $out
puts "arcs: $measured figures in [file tail [setting ARCS_OUT]]"

} message]} {
  puts "Error: $message"
  exit 1
}
