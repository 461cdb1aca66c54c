# Tile clock tree

# Repair margins
# With the shallow tree the tile's input paths to its epoch registers came out at +0.024 ns of hold at the
# fast corner after a repair to 0.05 ns; a repair to 0.10 ns took them to +0.075 ns for 122 more hold buffers
# and 0.2% more power.
set setup_margin 0.0
set hold_margin 0.10

# Buffers of each level, from the leaves up, and what a clock gate drives at most
set ::tile_leaf_cells {sg13g2_buf_8}
set ::tile_root_cell sg13g2_buf_16
set ::tile_drive_cell sg13g2_buf_8
set ::tile_gate_top 2

# Branches closer than this to the latest one's mean arrival are left as they are, in ns
# The least delay cell, a buf_1, adds about 0.12 ns, so a branch then lands within 0.04 ns of the latest.
set ::tile_balance_tolerance 0.08

# Clock gates of the tile, those that clock no other gate first
proc tile_clock_gates {} {
  set inner {}
  set outer {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[llength [tile_gates_on [[$inst findITerm GCLK] getNet]]]} {
      lappend outer $inst
    } else {
      lappend inner $inst
    }
  }
  concat $inner $outer
}

# Names of the clock gates whose clock a net drives
proc tile_gates_on {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

# Build the tree by hand
# A root buffer at the pin drives the four gates and the reset synchronizer, and each gate a clustered tree of
# its registers. No net is left to the tree builder.
proc prepare_clock_tree {} {
  set block [ord::get_db_block]
  set levels {}
  foreach gate [tile_clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    set kept [tile_gates_on $net]

    # A gate that clocks another gate stands beside it and drives it and a buffer beside it, which drives the
    # tree of the gate's own registers. The others stand at the centre of their trees' upper buffers and drive
    # up to tile_gate_top of them, which stand beside the gate: a gate of drive 1 took 0.34 ns, with 0.25 ns of
    # slew, into two buf_8 at their clusters' centres 80 um apart.
    if {[llength $kept]} {
      set depth [build_clock_fanout $net ctb_[clock_name [$net getName]] $::tile_leaf_cells \
        [expr {$::clock_fanout - [llength $kept]}] $kept]
      lassign [[$block findInst [lindex $kept 0]] getLocation] x y
      clock_place $gate [expr {$x - [[$gate getMaster] getWidth]}] [expr {$y + [[$gate getMaster] getHeight] / 2}]
      clock_drive_buffer $gate GCLK $::tile_drive_cell ctb_[clock_name [$net getName]]_drive $kept
      incr depth
    } else {
      set depth [build_clock_fanout $net ctb_[clock_name [$net getName]] $::tile_leaf_cells $::tile_gate_top]
      clock_move_to_loads $gate GCLK
      if {$depth > 1} {
        clock_gather $gate GCLK
      }
    }
    lappend levels [$net getName] $depth
  }

  # The root buffer at the clock pin
  set clk [$block findNet clk]
  build_clock_fanout $clk ctb_clk [list $::tile_root_cell] 1
  set pin [[lindex [[lindex [$clk getBTerms] 0] getBPins] 0] getBBox]
  clock_place [$block findInst ctb_clk_l0_0] [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {[$pin yMax] + [ord::microns_to_dbu 5.0]}]
  puts "cts: tile tree built by hand, levels below each gate's buffer: $levels"
  set ::cts_nets ""
}

# Branch of a register: the net driven by a clock gate, its buffer or the root buffer above its clock pin
proc tile_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ctb_*_drive [$inst getName]] || [$inst getName] eq "ctb_clk_l0_0" \
        || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $net
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      error "cts: [$inst getName] on the clock network is no buffer"
    }
  }
}

# Mean arrival of each branch's registers at one corner, with their clock pins
# Timing is updated in full, as incremental updates after insert_buffer leave stale arrivals.
proc tile_branches {corner} {
  estimate_parasitics -placement
  sta::delays_invalid
  sta::worst_slack_cmd max
  set times {}
  set pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [[tile_branch $iterm] getName]
    dict lappend times $net [dict get $corners $corner]
    dict lappend pins $net [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict map {net values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $pins $net]
  }
}

# Pins at which a branch is delayed: the clock pin of the gate that drives it, the input of the buffer
# beside such a gate, or for the root buffer's own registers their clock pins
proc tile_branch_roots {net registers} {
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [list [$driver getName]/CLK]
  } elseif {[string match ctb_*_drive [$driver getName]]} {
    return [list [$driver getName]/A]
  }
  return $registers
}

# Delay each branch to the latest one at the slow corner, at the branch's root, in up to three rounds
# A round's delay cells are chosen from their nominal delays, so each round is timed again and what is still
# early gets more. A delay cell at a gate that clocks another gate also lightens that gate's load and makes the
# other gate's branch earlier, so each round aims at the latest of the branches that got no delay cells.
proc balance_clock_tree {} {
  set block [ord::get_db_block]
  set branches [tile_branches slow]
  dict for {name item} $branches {
    puts [format "cts: branch %-24s mean %.3f ns" $name [expr {[lindex $item 0] * 1e9}]]
  }
  set added 0
  set delayed {}
  for {set round 1} {$round <= 3} {incr round} {
    set target [tcl::mathfunc::max {*}[lmap {name item} $branches {
      expr {$name in $delayed ? 0.0 : [lindex $item 0]}
    }]]
    set count 0
    dict for {name item} $branches {
      lassign $item mean registers
      set need [expr {$target - $mean}]
      if {$need < $::tile_balance_tolerance * 1e-9} continue
      incr count [add_delay ctb_balance${round}_[clock_name $name] [tile_branch_roots [$block findNet $name] $registers] \
        [expr {max($need, [lindex $::clock_delay_cells end] * 1e-9)}]]
      lappend delayed $name
    }
    puts [format "cts: round %d aims at %.3f ns, %d delay cells" $round [expr {$target * 1e9}] $count]
    incr added $count
    if {$count == 0} break
    set branches [tile_branches slow]
  }
  puts "cts: $added delay cells at the branch roots"
  dict for {name item} $branches {
    puts [format "cts: after balancing, branch %-24s mean %.3f ns at the slow corner" $name [expr {[lindex $item 0] * 1e9}]]
  }
}

# Hold the tree in place
# Later legalization would otherwise move the buffers, delay cells and clock gates, and undo the balance.
proc fix_clock_tree {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ctb_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "cts: $count clock tree cells held in place"
}
