# Timing model of the final layout in one mode at one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

if {[catch {

set spef [setting SPEF]
if {![file readable $spef]} {
  error "no parasitics: $spef"
}
# A flat name with a slash makes the extraction divide names with "|", which this reader can't
# be told, so such parasitics are refused rather than left unread
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
  error "$spef divides names with $divider"
}

# One corner a session: with several loaded, a fast model takes the slow corner's clock to output
# delays and hides hold misses at the top
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
read_db [setting LAYOUT_DB]
read_spef $spef

# Timer settings from the make rule, so that the model is timed as sign-off times the block
if {[info exists ::env(TIMER_SETTINGS)]} {
  eval $::env(TIMER_SETTINGS)
}

# The model's SDC has no driving cells, which would otherwise be counted into every arc
read_sdc [setting MODEL_SDC]
report_checks -path_delay min_max -format end -group_path_count 1

write_timing_model -library_name [setting LIBRARY_NAME] -cell_name [setting CELL_NAME] [setting MODEL_OUT]
puts "timing model [file tail [setting MODEL_OUT]] written"

} message]} {
  puts "Error: $message"
  exit 1
}
