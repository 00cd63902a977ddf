# Abstract of the final layout

if {[catch {
  read_db $::env(LAYOUT_DB)
  write_abstract_lef $::env(LEF_OUT)
} message]} {
  puts "Error: $message"
  exit 1
}
