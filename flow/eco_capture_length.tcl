# Release 1.2 ECO: the capture length on the final layout of release 1.1
#
# The change is written here cell by cell against the netlist of release 1.1. The
# equivalence checks of sign-off and make prove the result equal to the patched RTL.
# No cell of release 1.1 moves: every placed cell is locked while the new ones are
# legalized, and the fillers are taken out and put back around them.

# Views and design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] timing_modes.tcl]
source [file join [file dirname [info script]] clock_cluster.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]
open_report $::env(REPORTS_DIR)/6_eco_capture_length.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Placed cells of release 1.1, to prove afterwards that none moved
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}
note "ECO capture length: [dict size $start_places] cells at the start"

# Every cell locked, so that only the new cells are placed
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

#
# BANKS in the register file: three flops, their write and the read word
#

# Decode of word 14 (0x038): the address bits, and the register-space write
# term and the word's upper bits as release 1.1 decodes them for CTRL
set address [lmap bit {2 3 4 5} { register_pin_net "u_lite.cmd_addr\[$bit\]" Q }]
lassign $address address2 address3 address4 address5
set upper_word_bits [driven_net _35048_ X]
set register_write [driven_net _35059_ X]
set register_space_high [driven_net _35057_ Y]
set register_space_low [driven_net _35058_ Y]
set command_write [register_pin_net u_lite.cmd_write Q]
set capture_wait [register_pin_net u_lite.cap_wait Q]
set write_strobe [register_pin_net "u_lite.cmd_wstrb\[0\]" Q]

set word_low [new_net u_lite.eco_length_word_low]
new_cell sg13g2_nor2_1 u_lite.eco_length_decode_0 [list A $upper_word_bits B $address2 Y $word_low]
set length_word [new_net u_lite.eco_length_word]
new_cell sg13g2_and4_1 u_lite.eco_length_decode_1 \
  [list A $address3 B $address4 C $address5 D $word_low X $length_word]
set length_write [new_net u_lite.length_write]
new_cell sg13g2_and3_1 u_lite.eco_length_decode_2 \
  [list A $length_word B $register_write C $write_strobe X $length_write]

# A read of the word outside a waiting capture-memory read
set register_read [new_net u_lite.eco_length_read_command]
new_cell sg13g2_nor2_1 u_lite.eco_length_decode_3 [list A $command_write B $capture_wait Y $register_read]
set length_read [new_net u_lite.eco_length_read]
new_cell sg13g2_and4_1 u_lite.eco_length_decode_4 \
  [list A $length_word B $register_space_high C $register_space_low D $register_read X $length_read]

# The flops hold BANKS inverted, as synthesis builds a register that resets to
# ones, and give BANKS itself on Q_N to the read word. The scan, reset and
# clock pins are connected below.
set bank_flops {}
set bank_stored {}
foreach bit {0 1 2} {
  set data [register_pin_net "u_lite.cmd_wdata\[$bit\]" Q]
  set data_inverted [new_net "u_lite.eco_length_wdata_n_$bit"]
  new_cell sg13g2_inv_1 "u_lite.eco_length_wdata_$bit" [list A $data Y $data_inverted]

  set stored [new_net "u_lite.capture_length_n_$bit"]
  set value [new_net "u_lite.capture_length_$bit"]
  set next [new_net "u_lite.eco_length_next_$bit"]
  new_cell sg13g2_mux2_1 "u_lite.eco_length_hold_$bit" \
    [list A0 $stored A1 $data_inverted S $length_write X $next]
  set flop [new_cell sg13g2_sdfrbp_1 "u_lite.capture_length\\\[$bit\\\]\$_DFFE_PP1P_" \
    [list D $next Q $stored Q_N $value]]
  lappend bank_flops $flop
  lappend bank_stored $stored

  # Read word: core_rdata takes BANKS where release 1.1 read 0
  set response [register_inst "u_lite.core_rdata\[$bit\]"]
  set old_next [[$response findITerm D] getNet]
  set read_next [new_net "u_lite.eco_length_rdata_$bit"]
  new_cell sg13g2_a21o_1 "u_lite.eco_length_read_$bit" \
    [list A1 $length_read A2 $value B1 $old_next X $read_next]
  reconnect $response D $read_next
}

#
# Capture controller: the copy of BANKS, the last-pair compare and the index restart
#

# take & armed loads the copy with pair 0. take is the capture data gate's enable.
set take [pin_net u_capture.u_capture_data_gate.u_cell GATE]
set armed [register_pin_net u_capture.armed Q]
set first_pair [new_net u_capture.eco_first_pair]
new_cell sg13g2_and2_1 u_capture.eco_first_pair_gate [list A $take B $armed X $first_pair]

# The copy is held inverted like BANKS, so the pair index matches it where the two differ
set copy_flops {}
set index_matches {}
foreach bit {0 1 2} {
  set copy_stored [new_net "u_capture.length_copy_n_$bit"]
  set copy_next [new_net "u_capture.eco_copy_next_$bit"]
  new_cell sg13g2_mux2_1 "u_capture.eco_copy_hold_$bit" \
    [list A0 $copy_stored A1 [lindex $bank_stored $bit] S $first_pair X $copy_next]
  set copy_flop [new_cell sg13g2_sdfrbpq_1 "u_capture.length_copy\\\[$bit\\\]\$_DFFE_PP1P_" \
    [list D $copy_next Q $copy_stored]]
  lappend copy_flops $copy_flop

  set index_bit [register_pin_net "u_capture.pair_index\[[expr { 9 + $bit }]\]" Q]
  set match [new_net "u_capture.eco_bank_match_$bit"]
  new_cell sg13g2_xor2_1 "u_capture.eco_bank_compare_$bit" [list A $index_bit B $copy_stored X $match]
  lappend index_matches $match
}

# The last-pair compare of release 1.1 took pair_index[11:9] straight into two
# gates. Each of those pins now takes the match of its bit with the copy.
set compare_pins {{_34872_ D 9} {_34873_ B 10} {_34873_ C 11}}
foreach pin $compare_pins match $index_matches {
  lassign $pin inst_name pin_name bit
  set inst [inst_named $inst_name]
  set index_bit [register_pin_net "u_capture.pair_index\[$bit\]" Q]
  if { [[$inst findITerm $pin_name] getNet] ne $index_bit } {
    error "$inst_name/$pin_name does not read pair_index\[$bit\]"
  }
  reconnect $inst $pin_name $match
}

# The index restarts after the last pair. Bits 8 to 0 wrap to 0 there anyway,
# since the last pair ends in 511, so only bits 11 to 9 are cleared.
set take_last [driven_net _34970_ Y]
if { [register_pin_net u_capture.capture_done D] ne $take_last } {
  error "_34970_ does not drive capture_done"
}
foreach bit {9 10 11} {
  set index_flop [register_inst "u_capture.pair_index\[$bit\]"]
  set old_next [[$index_flop findITerm D] getNet]
  set next [new_net "u_capture.eco_index_next_$bit"]
  new_cell sg13g2_nor2b_1 "u_capture.eco_index_restart_$bit" [list A $take_last B_N $old_next Y $next]
  reconnect $index_flop D $next
}

#
# Placement: every new cell at the centre of the cells it connects to, then
# legalized with all cells of release 1.1 locked
#

# The new flops start at the flop that they feed or follow, the bank flops at
# the read word's flops and the copies at the pair index's high bits. Every
# other new cell goes to the centre of the placed cells of its own unit that it
# connects to, in a few rounds, so that new cells pull on one another.
foreach flop $bank_flops bit {0 1 2} {
  lassign [pin_location [[register_inst "u_lite.core_rdata\[$bit\]"] findITerm D]] x y
  place_centred $flop $x $y
}
foreach flop $copy_flops bit {9 10 11} {
  lassign [pin_location [[register_inst "u_capture.pair_index\[$bit\]"] findITerm D]] x y
  place_centred $flop $x $y
}

proc unit_of { inst } {
  return [lindex [split [$inst getName] .] 0]
}

proc unit_neighbours { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst ne $inst && [unit_of $other_inst] eq [unit_of $inst]
           && [$other_inst getPlacementStatus] ne "UNPLACED" } {
        lappend points [pin_location $other]
      }
    }
  }
  return $points
}

# A new cell that drives cells of release 1.1 goes next to those loads. One
# that drives only new cells goes to the centre of the placed cells of its own
# unit that it connects to, in a few rounds, so that new cells pull on one
# another.
proc old_loads { inst } {
  set points {}
  set net [output_net $inst]
  foreach load [net_loads $net] {
    if { [lsearch -exact $::new_insts [$load getInst]] < 0 } {
      lappend points [pin_location $load]
    }
  }
  return $points
}

proc centre { points } {
  set x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]) }]
  return [list $x $y]
}

set flops [concat $bank_flops $copy_flops]
set others {}
foreach inst $::new_insts {
  if { [lsearch -exact $flops $inst] >= 0 } {
    continue
  }
  set points [old_loads $inst]
  if { [llength $points] > 0 } {
    place_centred $inst {*}[centre $points]
  } else {
    lappend others $inst
  }
}
for { set round 0 } { $round < 4 } { incr round } {
  foreach inst $others {
    set points [unit_neighbours $inst]
    if { [llength $points] > 0 } {
      place_centred $inst {*}[centre $points]
    }
  }
}
foreach inst $::new_insts {
  if { [$inst getPlacementStatus] eq "UNPLACED" } {
    error "No place found for [$inst getName]"
  }
}

index_fillers
foreach inst $::new_insts {
  place_on_fill $inst
}
detailed_placement

#
# Scan, reset and clock pins of the new flops, by location
#

proc distance { a b } {
  lassign [pin_location $a] ax ay
  lassign [pin_location $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# A net of the nearest flop that matches pattern on that pin, with room for
# count more loads within the fanout limit of eight
proc nearest_pin_net { flop pattern pin count } {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $pattern [$inst getName]] || [lsearch -exact $::new_insts $inst] >= 0 } {
      continue
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [load_count [$iterm getNet]] + $count > 8 } {
      continue
    }
    set d [distance [$flop findITerm $pin] $iterm]
    if { $best eq "" || $d < $best_distance } {
      set best [$iterm getNet]
      set best_distance $d
    }
  }
  if { $best eq "" } {
    error "No $pin net near [$flop getName] with room for $count loads"
  }
  return $best
}

# Each flop takes the reset of its own unit's core-side flops and any scan
# enable net, from the nearest flop whose net has room for one more load
foreach flops [list $bank_flops $copy_flops] pattern {u_lite.core_rdata* u_capture.*} {
  foreach flop $flops {
    set reset [nearest_pin_net $flop $pattern RESET_B 1]
    set scan_enable [nearest_pin_net $flop * SCE 1]
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm SCE] connect $scan_enable
    touch $reset
    touch $scan_enable
    note "[$flop getName]: reset [$reset getName], scan enable [$scan_enable getName]"
  }
}

# Clock: the nearest cluster of the flops' own gate that stays within eight
# flops and the gate load limit with them, else a clone of the gate
proc join_cluster { flop gate_name } {
  set clk [$flop findITerm CLK]
  set best ""
  set best_load 0
  foreach gate [[ord::get_db_block] getInsts] {
    set name [$gate getName]
    if { $name ne $gate_name && ![string match "${gate_name}_leaf*" $name] } {
      continue
    }
    set cluster [output_net $gate]
    set items [lmap iterm [net_loads $cluster] { concat $iterm [pin_location $iterm] }]
    lappend items [concat $clk [pin_location $clk]]
    set load [cluster_load $items]
    if { [llength $items] > $::env(CLOCK_LEAF_SIZE) || $load > $::env(CLOCK_GATE_MAX_LOAD) } {
      continue
    }
    if { $best eq "" || $load < $best_load } {
      set best $gate
      set best_load $load
    }
  }
  if { $best eq "" } {
    error "No cluster of $gate_name has room for [$flop getName]"
  }
  $clk connect [output_net $best]
  touch [output_net $best]
  note [format "%s joins %s: %d flops, %.1f fF" [$flop getName] [$best getName] \
    [load_count [output_net $best]] $best_load]
}

foreach flop $bank_flops {
  join_cluster $flop u_lite.u_core_response_gate.u_cell
}
foreach flop $copy_flops {
  join_cluster $flop u_capture.u_control_gate.u_cell
}

# Chains: the new flops follow the nearest flop of their own group whose
# successor is in the same group, so that every chain still runs from a later
# group into an earlier one
set chains_file [open $::env(ECO_CHAINS_IN)]
set chain_rows {}
while { [gets $chains_file line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lappend chain_rows $line
}
close $chains_file

proc splice_chain { flops group } {
  set best ""
  set best_distance 0
  for { set index 0 } { $index < [llength $::chain_rows] - 1 } { incr index } {
    lassign [lindex $::chain_rows $index] chain order name row_group
    lassign [lindex $::chain_rows [expr { $index + 1 }]] next_chain next_order next_name next_group
    if { $row_group ne $group || $next_chain ne $chain || $next_group ne $group } {
      continue
    }
    set d [distance [[inst_named $name] findITerm Q] [[lindex $flops 0] findITerm SCD]]
    if { $best eq "" || $d < $best_distance } {
      set best $index
      set best_distance $d
    }
  }
  lassign [lindex $::chain_rows $best] chain order name row_group
  set next_name [lindex [lindex $::chain_rows [expr { $best + 1 }]] 2]
  set previous [[inst_named $name] findITerm Q]
  foreach flop $flops {
    [$flop findITerm SCD] connect [$previous getNet]
    touch [$previous getNet]
    set previous [$flop findITerm Q]
  }
  reconnect [inst_named $next_name] SCD [$previous getNet]

  set rows [lmap flop $flops { list $chain 0 [string map {\\ ""} [$flop getName]] $group }]
  set ::chain_rows [linsert $::chain_rows [expr { $best + 1 }] {*}$rows]
  note "chain $chain: [llength $flops] $group flops after $name, ahead of $next_name"
}
splice_chain $bank_flops G2
splice_chain $copy_flops G0

# Chain file with the orders counted again
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chains_out "# generated by flow/eco_capture_length.tcl from the chains of release 1.1: chain order instance group"
set orders {}
foreach row $::chain_rows {
  lassign $row chain order name group
  set order [expr { [dict exists $orders $chain] ? [dict get $orders $chain] + 1 : 0 }]
  dict set orders $chain $order
  puts $chains_out "$chain $order $name $group"
}
close $chains_out

#
# Every cell of release 1.1 stays where it was
#

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] } {
    if { [dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      lappend moved $name
    }
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}
if { [llength $moved] > 0 } {
  error "[llength $moved] cells of release 1.1 moved, first [lindex $moved 0]"
}
note "ECO capture length: [llength $::new_insts] cells added, none of release 1.1 moved"
foreach inst $::new_insts {
  note [format "  %-44s %-16s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}

#
# Routing of the touched nets, then antennas, fill and the final files
#

# The touched nets stay below TopMetal1. Its few tracks over the capture
# stack carry the clock trunks, and new wires there left shorts that the
# router could not clear.
dict for {name net} $::touched_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_net_routing -layers Metal2-Metal5 [dict values $::touched_nets]
global_route -end_incremental
note "ECO capture length: [dict size $::touched_nets] nets routed again"
foreach name [lsort [dict keys $::touched_nets]] {
  puts $::eco_log "  net $name"
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_capture_length_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect

# Cells of release 1.1 that are gone: the fillers under the new cells
set gone {}
dict for {name place} $start_places {
  if { [$block findInst $name] eq "NULL" } {
    lappend gone $name
  }
}
if { [lsort $gone] ne [lsort $::fill_removed] } {
  error "Cells of release 1.1 are gone that were no fillers under new cells"
}
note "ECO capture length: [llength $gone] fillers of release 1.1 taken out under new cells: $gone"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco_route.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(RESULTS_DIR)/6_1_eco_route.spef
}
note [format "ECO capture length on the router's extraction: setup %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $::env(RESULTS_DIR)/6_1_eco_route.odb
write_def $::env(RESULTS_DIR)/6_1_eco_route.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_1_eco_route.v
close $::eco_log
