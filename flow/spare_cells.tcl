# Spare cells on the final layout of release 1.2
#
# The plan names every spare, its free sites and the fillers under them, and
# each spare flop's clock leaf. Nothing of release 1.2 moves: the fillers
# under the new cells go, and every other cell stays locked while the new
# nets are routed.

# Views and design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(SPARE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] timing_modes.tcl]
source [file join [file dirname [info script]] clock_cluster.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]
open_report $::env(REPORTS_DIR)/6_spare_cells.rpt

set block [ord::get_db_block]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}
note "Spare cells: [dict size $start_places] cells at the start"

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

#
# Cells, on the free sites that the plan gives them
#

set fill_removed {}
set clusters 0
set plan [open $::env(SPARE_PLAN)]
set flops 0
while { [gets $plan line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cluster {
      lassign $fields kind prefix index
      set suffix "[string range $prefix 6 end]_$index"
      set low [new_net "spare_net_${suffix}_lo"]
      incr clusters
    }
    cell {
      lassign $fields kind name master_name x y orient
      foreach filler [lrange $fields 6 end] {
        set fill [$block findInst $filler]
        if { $fill eq "NULL" || ![string match sg13g2_fill_* [[$fill getMaster] getName]] } {
          error "$filler under $name is no filler"
        }
        lappend fill_removed $filler
        odb::dbInst_destroy $fill
      }
      set inst [new_cell $master_name $name {}]
      $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED

      # Every gate input, and the flop's data, scan and reset pins, on the
      # cluster's tie-low; the tie-high is left as a spare tie
      switch $master_name {
        sg13g2_tielo { [$inst findITerm L_LO] connect $low }
        sg13g2_tiehi {}
        sg13g2_sdfrbpq_1 {
          foreach pin {D SCD SCE RESET_B} {
            [$inst findITerm $pin] connect $low
          }
        }
        default {
          foreach iterm [$inst getITerms] {
            if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
              $iterm connect $low
            }
          }
          $inst setDoNotTouch 1
        }
      }
      if { $master_name in {sg13g2_tielo sg13g2_tiehi} } {
        $inst setDoNotTouch 1
      }
    }
    flop {
      # Clock from the planned leaf
      lassign $fields kind name gate enable reach
      set flop [inst_named $name]
      set clock [output_net [inst_named $gate]]
      [$flop findITerm CLK] connect $clock
      touch $clock
      incr flops
      note [format "%s: leaf %s (%d flops), enable %s, %s" $name $gate [load_count $clock] $enable $reach]
    }
  }
}
close $plan
note "Spare cells: $clusters clusters, [llength $::new_insts] cells, $flops flops"

# Legal places, none of release 1.2's cells moved
check_placement -verbose
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] } {
    if { [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      lappend moved $name
    }
  }
}
if { [llength $moved] > 0 } {
  error "[llength $moved] cells of release 1.2 moved, first [lindex $moved 0]"
}

# The chains are release 1.2's, since no spare flop is on one
file copy -force $::env(SPARE_CHAINS_IN) $::env(RESULTS_DIR)/scan_chains.txt

#
# Routing of the new and touched nets, fill and the files of the first stage
#

dict for {name net} $::touched_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_net_routing -layers Metal2-Metal5 [dict values $::touched_nets]
global_route -end_incremental
note "Spare cells: [dict size $::touched_nets] nets routed again"
foreach name [lsort [dict keys $::touched_nets]] {
  puts $::eco_log "  net $name"
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_spare_cells_drc.rpt

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

set fill_removed_sorted [lsort $fill_removed]
set gone {}
dict for {name place} $start_places {
  if { [$block findInst $name] eq "NULL" } {
    lappend gone $name
  }
}
set unexpected [lmap name $gone { expr { [lsearch -exact -sorted $fill_removed_sorted $name] < 0 ? $name : [continue] } }]
if { [llength $unexpected] > 0 } {
  error "[llength $unexpected] cells of release 1.2 are gone that were no fillers under spare cells, first [lindex $unexpected 0]"
}
note "Spare cells: [llength $fill_removed] fillers of release 1.2 taken out under spare cells, the gaps filled again"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_spare_route.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(RESULTS_DIR)/6_1_spare_route.spef
}
note [format "Spare cells on the router's extraction: setup %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $::env(RESULTS_DIR)/6_1_spare_route.odb
write_def $::env(RESULTS_DIR)/6_1_spare_route.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_1_spare_route.v
close $::eco_log
