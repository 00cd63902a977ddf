# Worst setup and hold of a netlist on the platform's or the kit's timing views, one mode and corner a session
#
#   NETLIST=fbrx_align.v SPEF=slow.spef MODE=func CORNER=slow VIEWS=kit \
#     sta -no_init -exit scripts/report_view_timing.tcl
#
# The platform side reads the layout flow's cell and 512x64 SRAM Liberty with the kit's 512x32 SRAM
# Liberty, which the platform lacks. With several corners loaded, clock latencies leak between them, so
# each session has one. Every line starts "view timing:" (the summary) or "view path:" (one of the PATHS
# worst endpoints, with arrival, launch, required and capture times in ns, for pairing across sessions).

proc fail {text} {
  puts "view timing: FAIL, $text"
  exit 1
}

foreach required {NETLIST SPEF MODE CORNER VIEWS PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($required)] || $::env($required) eq ""} {
    fail "$required is not set"
  }
}
set project_root [file dirname [file dirname [file normalize [info script]]]]
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
if {![string is integer -strict $paths] || $paths < 1} {
  fail "PATHS is not a positive count: $paths"
}

# Corner views: file suffixes of the cells and of the SRAMs (the SRAMs have no -40 C view)
set corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   srams typ_1p20V_25C}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
if {![dict exists $corners $::env(CORNER)]} {
  fail "CORNER is $::env(CORNER), not one of [dict keys $corners]"
}
if {$::env(MODE) ni {func shift capture}} {
  fail "MODE is $::env(MODE), not one of func shift capture"
}
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cells [dict get $corners $::env(CORNER) cells]
set sram_view [dict get $corners $::env(CORNER) srams]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch -- $::env(VIEWS) {
  platform {
    set cell_lib $platform/sg13g2_stdcell_$cells.lib
    set sram_libs [list $platform/[lindex $macro_cells 0]_$sram_view.lib \
      $kit/sg13g2_sram/lib/[lindex $macro_cells 1]_$sram_view.lib]
  }
  kit {
    set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    set sram_libs [lmap name $macro_cells { string cat $kit/sg13g2_sram/lib/ $name _ $sram_view .lib }]
  }
  default {
    fail "VIEWS is $::env(VIEWS), not platform or kit"
  }
}
set sdc $project_root/constraints/$::env(MODE).sdc
foreach file [list $cell_lib {*}$sram_libs $::env(NETLIST) $::env(SPEF) $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no file $file"
  }
}

# Revision strings of the views, as the files give them
proc revision {file pattern} {
  set handle [open $file]
  set found "unknown"
  while {[gets $handle line] >= 0} {
    if {[regexp $pattern $line -> found]} break
  }
  close $handle
  return $found
}
set cell_revision [revision $cell_lib {revision\s*:\s*"\$Revision:\s*([0-9.]+)}]
set sram_revision [revision [lindex $sram_libs 0] {^\s*revision\s*:\s*([0-9.]+)}]

# The sign-off command's constraint procedures leave the SRAMs out of the registers whose mean clock
# arrival the port budgets count from, and ask the layout database for them, which sta lacks. Named
# here, they are left out as at sign-off, and the budgets count from the same register.
if {[info commands ::ord::get_db] eq ""} {
  namespace eval ::ord {}
  namespace eval ::view_timing {}
  proc ::ord::get_db {} { return ::view_timing::db }
  proc ::view_timing::db {method} {
    switch -- $method {
      getLibs { return [list ::view_timing::db] }
      getMasters { return [lmap name $::macro_cells { string cat ::view_timing::macro_ $name }] }
    }
  }
  foreach name $macro_cells {
    proc ::view_timing::macro_$name {method} [format {
      switch -- $method { isBlock { return 1 } getName { return %s } }
    } $name]
  }
}

# Views, design, parasitics and constraints, in the order of sign-off's timing session: the constraints
# count port budgets from the mean clock arrival at the registers, measured when they are read, so the
# parasitics come first, and again after them, since a load set later reaches no net's reduced model
if {[catch {
  foreach file [list $cell_lib {*}$sram_libs] {
    read_liberty $file
  }
  read_verilog $::env(NETLIST)
  link_design fbrx_align
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  cd $project_root
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::env(SPEF)
} message]} {
  fail "the design does not load: $message"
}

# Parasitics of another layout annotate next to nothing, which would time as if wireless
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no report of the parasitics' annotation"
}
set nets [llength [get_nets *]]
if {$unannotated > 0.01 * $nets} {
  fail "$::env(SPEF) leaves $unannotated drivers of $nets nets without parasitics"
}

# Summary
set figures {}
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack -$min_max]
  set tns [sta::total_negative_slack -$min_max]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fail "no $check path is timed (worst slack $worst)"
  }
  lappend figures [format "%s_ws=%.3f %s_tns=%.3f" $check $worst $check $tns]
}
puts [format "view timing: views=%s mode=%s corner=%s cells=%s srams=%s unannotated=%d %s" $::env(VIEWS) \
  $::env(MODE) $::env(CORNER) $cell_revision $sram_revision $unannotated [join $figures]]

# Worst path to each of the worst endpoints
foreach {check min_max} {setup max hold min} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count $paths -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set rank 0
  foreach end [lrange $ends 0 [expr {$paths - 1}]] {
    incr rank
    set start [lindex [get_property $end points] 0]
    puts [format "view path: check=%s rank=%d slack=%.4f arrival=%.4f launch=%.4f required=%.4f capture=%.4f start=%s end=%s" \
      $check $rank [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] \
      [get_property $start arrival] [sta::time_sta_ui [$end data_required_time]] \
      [sta::time_sta_ui [$end target_clk_delay]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
