# Clock tree structure and fanout, after the repair behind the tree

# Every register and SRAM clock pin is walked back to its root mux. Between
# the mux and a clock gate there may be at most two buffers, and below a gate
# none. Balance delay cells ahead of a leaf buffer are no fanout level and
# are not counted as buffers, but at most twice CLOCK_DELAY_LIMIT of them. No net of the design, clock or scan enable included, may drive more
# than CLOCK_LEAF_SIZE inputs.

set block [ord::get_db_block]
set leaf_size $::env(CLOCK_LEAF_SIZE)
set faults 0

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc tied { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getName] ne "CLK" && !([$master isBlock] && [string match "*_CLK" [$mterm getName]]) } {
      continue
    }
    if { [string match "u_clk_*" [$inst getName]] || [$master getName] eq $::env(CLOCK_GATE_CELL) } {
      continue
    }
    # Pins held by a tie cell (the SRAMs' BIST clocks) carry no clock
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver ne "NULL" && [tied [$driver getInst]] } {
      continue
    }
    incr sinks
    set buffers_below_gate 0
    set buffers_above_gate 0
    set gated 0
    set delay_cells 0
    set net [$iterm getNet]
    set root ""
    for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        break
      }
      set cell [$driver getInst]
      if { [string match "u_clk_mux_*.u_cell" [$cell getName]] } {
        set root [$cell getName]
        break
      }
      if { [[$cell getMaster] getName] eq $::env(CLOCK_GATE_CELL) } {
        set gated 1
        set net [[$cell findITerm CLK] getNet]
      } elseif { [regexp {_balance\d+$} [$cell getName]] } {
        incr delay_cells
        set net [[$cell findITerm A] getNet]
      } else {
        if { $gated } {
          incr buffers_above_gate
        } else {
          incr buffers_below_gate
        }
        set input [$cell findITerm A]
        if { $input eq "NULL" } {
          break
        }
        set net [$input getNet]
      }
    }
    set name "[$inst getName]/[$mterm getName]"
    if { $root eq "" } {
      puts "Clock pin $name is not reached from a clock mux"
      incr faults
    } elseif { $gated && ($buffers_below_gate > 0 || $buffers_above_gate > 2) } {
      puts "Clock pin $name has $buffers_below_gate buffers below its gate and $buffers_above_gate above"
      incr faults
    } elseif { !$gated && $buffers_below_gate > 2 } {
      puts "Clock pin $name has $buffers_below_gate buffers below $root"
      incr faults
    } elseif { $delay_cells > 2 * $::env(CLOCK_DELAY_LIMIT) } {
      puts "Clock pin $name has $delay_cells delay cells below $root"
      incr faults
    }
  }
}

set wide 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" } {
      incr loads
    }
  }
  if { $loads > $leaf_size } {
    if { $wide < 20 } {
      puts "Net [$net getName] drives $loads inputs"
    }
    incr wide
  }
}
incr faults $wide

puts "Clock tree checks: $sinks clock pins, $wide nets over a fanout of $leaf_size, $faults faults"
if { $faults > 0 } {
  error "$faults faults in the clock tree or the fanout, see the lines above"
}
