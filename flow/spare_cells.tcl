# Release 1.3: spare cells on the final layout of release 1.2
#
# The plan names every spare, its free sites and the fillers under them, and
# each spare flop's clock leaf, scan enable and chain section. Nothing of
# release 1.2 moves: the fillers under the new cells go, and every other cell
# stays locked while the new nets are routed.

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
set flop_rows {}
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
      set high ""
      set cluster_flop ""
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

      # Every gate input and the flop's data on the cluster's tie-low
      switch $master_name {
        sg13g2_tielo { [$inst findITerm L_LO] connect $low }
        sg13g2_tiehi {
          if { $cluster_flop ne "" } {
            set high [new_net "spare_net_${suffix}_hi"]
            [$inst findITerm L_HI] connect $high
            [$cluster_flop findITerm RESET_B] connect $high
          }
        }
        sg13g2_sdfrbpq_1 {
          set cluster_flop $inst
          [$inst findITerm D] connect $low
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
      # Clock from the planned leaf, scan enable from a nearby flop's net, and
      # the chain section cut ahead of the flop that follows
      lassign $fields kind name gate enable before after chain group
      set flop [inst_named $name]
      set clock [output_net [inst_named $gate]]
      [$flop findITerm CLK] connect $clock
      touch $clock
      set scan_enable [[[inst_named $enable] findITerm SCE] getNet]
      [$flop findITerm SCE] connect $scan_enable
      touch $scan_enable
      set next [inst_named $after]
      set scan_in [[$next findITerm SCD] getNet]
      [$flop findITerm SCD] connect $scan_in
      touch $scan_in
      reconnect $next SCD [new_net "spare_net_${suffix}_q"]
      [$flop findITerm Q] connect [[$next findITerm SCD] getNet]
      lappend flop_rows [list $name $before $after $chain $group]
      note [format "%s: leaf %s (%d flops), scan enable of %s, chain %s after %s" $name $gate \
        [load_count $clock] $enable $chain $before]
    }
  }
}
close $plan
note "Spare cells: $clusters clusters, [llength $::new_insts] cells, [llength $flop_rows] flops"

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

#
# Chains: each spare flop between the two flops of its section
#

set chains_file [open $::env(SPARE_CHAINS_IN)]
set chain_rows {}
while { [gets $chains_file line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lappend chain_rows $line
}
close $chains_file
foreach row $flop_rows {
  lassign $row name before after chain group
  set position -1
  for { set index 0 } { $index < [llength $chain_rows] - 1 } { incr index } {
    if { [lindex $chain_rows $index 0] eq $chain && [lindex $chain_rows $index 2] eq $before
         && [lindex $chain_rows [expr { $index + 1 }] 2] eq $after } {
      set position $index
      break
    }
  }
  if { $position < 0 } {
    error "$before and $after are not next to one another on chain $chain"
  }
  set chain_rows [linsert $chain_rows [expr { $position + 1 }] [list $chain 0 $name $group]]
}
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chains_out "# generated by flow/spare_cells.tcl from the chains of release 1.2: chain order instance group"
set orders {}
foreach row $chain_rows {
  lassign $row chain order name group
  set order [expr { [dict exists $orders $chain] ? [dict get $orders $chain] + 1 : 0 }]
  dict set orders $chain $order
  puts $chains_out "$chain $order $name $group"
}
close $chains_out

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
