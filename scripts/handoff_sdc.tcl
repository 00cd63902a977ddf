# One mode's constraints as the timer holds them on the final layout, at every corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

if {[catch {

set project_root [file dirname [file dirname [file normalize [info script]]]]
set mode_sdc [setting MODE_SDC]
set views [setting CORNER_VIEWS]
set layout_def [setting LAYOUT_DEF]
set sdc_out [setting SDC_OUT]
set calls_out [setting CALLS_OUT]

# Corners
# Every corner is loaded, so that the register that at_mean_arrival picks for each port budget is
# the one nearest the mean at all of them, and one SDC serves every corner.
foreach lef [setting LEF_FILES] {
  read_lef $lef
}
define_corners {*}[lmap {corner libs spef} $views { set corner }]
foreach {corner libs spef} $views {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_def $layout_def

# Where a flat name holds a slash, the extraction divides names with "|" instead
foreach {corner libs spef} $views {
  if {![file readable $spef]} {
    error "no parasitics for $corner: $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Exceptions as they are read
# Each call is noted with its text, file and line, so that the reason above it in the source can be
# found again, and with the full names of its objects, because the timer writes objects out by name
# and merges commands of one kind that differ only in them.
package require json::write
namespace eval ::handoff {
  variable calls {}
}

proc ::handoff::word {word} {
  set names {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return [json::write string $word]
    }
    lappend names [json::write string [expr {$kind eq "Clock" ? [get_name $item] : [get_full_name $item]}]]
  }
  return [json::write object objects [json::write array {*}$names]]
}

proc ::handoff::note {command frame words} {
  variable calls
  set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : ""}]
  set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : 0}]
  lappend calls [json::write object \
    command [json::write string $command] \
    file [json::write string [info script]] \
    end_line $line \
    text [json::write string $text] \
    words [json::write array {*}[lmap word $words { word $word }]]]
}

# tailcall keeps the wrapper out of the frames, where the timer looks for the SDC's line numbers
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                 set_case_analysis set_disable_timing set_clock_sense set_sense create_generated_clock} {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::$command
  proc ::$command {args} [string map [list @ $command] {
    ::handoff::note @ [info frame -1] $args
    tailcall ::handoff::@ {*}$args
  }]
}

# Constraints, read from the project root as sign-off reads them
set ::clock_tree_built 1
set here [pwd]
cd $project_root
read_sdc $mode_sdc
cd $here

# Written constraints and the calls behind them
write_sdc -no_timestamp -digits 4 $sdc_out
set handle [open $calls_out w]
puts $handle [json::write array {*}$::handoff::calls]
close $handle
puts "[file tail $mode_sdc]: [llength $::handoff::calls] exceptions and case settings read, [file tail $sdc_out] written"

} message]} {
  puts "Error: $message"
  exit 1
}
