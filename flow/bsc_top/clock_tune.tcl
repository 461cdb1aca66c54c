# Top clock tree tuning after routing
# Sourced after flow/bsc_top/clock_tree.tcl, whose procedures it uses.

# Tune the tree on the routed and extracted wires
# Detailed routing takes some clock nets round an SRAM row or up a crowded channel, and the first routed top
# came out with its SRAM branch up to 0.45 ns and some register leaves up to 0.3 ns off the placement
# estimates that balance_clock_tree works on; the global router's estimates were off by as much. The repair
# after routing therefore measures the tree on the extracted wires at the slow corner, and delays what is
# early: the register leaves more than tune_window ahead of the latest register of either level, and then
# each SRAM to sram_offset ahead of the mean of all registers. Delay is only ever added, so the tree stage
# clocks the SRAMs sram_route_margin further ahead than sram_offset, for routing to use up. Taking out the
# delay cells above the latest leaf was tried on a copy of the first routed top: its input net, which crosses
# the north element SRAM row, was routed again, and the leaf came out as late as before.
set ::tune_window 0.50
set ::tune_sram_tolerance 0.05
set ::tune_launch_margin 0.05

# Number of registers in the tile, from the file that the tile views carry
proc tile_registers {} {
  set path $::tile_views/bsc_tile_registers.txt
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  if {![string is integer -strict $text] || $text <= 0} {
    error "clock tuning: no register count in $path"
  }
  return $text
}

# Worst setup slack, in seconds, of the paths that leave a set of registers
# The pin property is in the user's time unit.
proc launch_slack {insts} {
  set worst 1.0
  set unit [sta::unit_scale time]
  foreach name $insts {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack * $unit < $worst} {
        set worst [expr {$slack * $unit}]
      }
    }
  }
  return $worst
}

# Size up the gates on the paths that a set of registers launch with less slack than a leaf's delay needs
# Returns the number of cells sized. The paths are timed in the user's time unit.
proc size_launch_paths {insts need} {
  set unit [sta::unit_scale time]
  set limit [expr {($need + $::tune_launch_margin * 1e-9) / $unit}]
  set cells {}
  foreach name $insts {
    lappend cells {*}[get_cells $name]
  }
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -slack_max $limit]
  set sized {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name [$inst getName]
      if {[dict exists $sized $name] || [[$inst getMaster] isBlock]} continue
      set bigger [next_size $inst]
      if {$bigger eq ""} continue
      dict set sized $name $bigger
    }
  }
  dict for {name bigger} $sized {
    replace_cell $name $bigger
  }
  return [dict size $sized]
}

# Register arrivals at one corner: a dict of leaf driver to a list of {pin instance arrival}
proc register_groups {corner} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock tuning: [[$iterm getNet] getName] has no driver"
    }
    set inst [[$iterm getInst] getName]
    dict lappend groups [[$driver getInst] getName] \
      [list $inst/[[$iterm getMTerm] getName] $inst [dict get $corners $corner]]
  }
  return $groups
}

# Clock pins of the tiles and the SRAMs
proc block_pins {} {
  set tiles {}
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "bsc_tile"} {
      lappend tiles [$inst getName]/clk
    } elseif {[$master isBlock]} {
      lappend srams [$inst getName]/A_CLK
    }
  }
  return [list $tiles $srams]
}

# Latest register and register mean of both levels, with each tile's registers taken from its clock pin and
# its view's insertion range
proc register_summary {groups tiles corner {extra {}}} {
  lassign [tile_insertion_range $corner] tile_early tile_late
  set count [tile_registers]
  set sum 0.0
  set number 0
  set earliest 1.0
  set latest 0.0
  dict for {leaf members} $groups {
    set added [expr {[dict exists $extra $leaf] ? [dict get $extra $leaf] : 0.0}]
    foreach member $members {
      set time [expr {[lindex $member 2] + $added}]
      set sum [expr {$sum + $time}]
      incr number
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
    }
  }
  foreach pin $tiles {
    set time [pin_arrival $pin $corner]
    set sum [expr {$sum + $count * ($time + ($tile_early + $tile_late) / 2.0)}]
    incr number $count
    set earliest [expr {min($earliest, $time + $tile_early)}]
    set latest [expr {max($latest, $time + $tile_late)}]
  }
  return [list $earliest [expr {$sum / $number}] $latest $number]
}

proc tune_clock_tree {} {
  set corner slow
  lassign [block_pins] tiles srams
  set groups [register_groups $corner]
  lassign [register_summary $groups $tiles $corner] earliest mean latest number
  puts [format "clock tuning: %d registers of both levels from %.3f to %.3f ns, mean %.3f ns, at the %s corner" \
    $number [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$mean * 1e9}] $corner]

  # Delay the early registers of each leaf, as far as the paths they launch allow, over up to three rounds
  # The delay cells' steps are coarse, and the new nets have no extracted wires, so each round is timed in full
  # and what is still early gets more.
  set floor [expr {$latest - $::tune_window * 1e-9}]
  set least [expr {[lindex $::clock_delay_cells end] * 1e-9}]
  for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} {
      sta::delays_invalid
      set groups [register_groups $corner]
    }
    set added 0
    set leaves 0
    set limited 0
    dict for {leaf members} $groups {
      set early {}
      foreach member $members {
        if {[lindex $member 2] < $floor} {
          lappend early $member
        }
      }
      if {![llength $early]} continue
      set first [tcl::mathfunc::min {*}[lmap member $early { lindex $member 2 }]]
      set need [expr {max($floor + 0.03e-9 - $first, $least)}]
      set room [expr {[launch_slack [lmap member $early { lindex $member 1 }]] - $::tune_launch_margin * 1e-9}]

      # Speed up the paths that hold the leaf back, and time them again
      if {$room < $need} {
        set sized [size_launch_paths [lmap member $early { lindex $member 1 }] $need]
        if {$sized > 0} {
          sta::delays_invalid
          set before $room
          set room [expr {[launch_slack [lmap member $early { lindex $member 1 }]] - $::tune_launch_margin * 1e-9}]
          puts [format "clock tuning: leaf %s, %d cells sized up on its launch paths, room from %.3f to %.3f ns" \
            $leaf $sized [expr {$before * 1e9}] [expr {$room * 1e9}]]
        }
      }
      if {$room < $need} {
        puts [format "clock tuning: leaf %s, %d registers up to %.3f ns early, limited to %.3f ns by the paths they launch" \
          $leaf [llength $early] [expr {($floor - $first) * 1e9}] [expr {$room * 1e9}]]
        incr limited
        if {$room < $least} continue
        set need $room
      }
      incr added [add_delay tune_[string map {. _ / _ \\ {} [ _ ] _ : _} $leaf] [lmap member $early { lindex $member 0 }] $need]
      incr leaves
    }
    puts "clock tuning: $added delay cells at $leaves register leaves in round $round, $limited leaves limited by launch slack"
    if {$added == 0} break
  }

  # Delay each SRAM to its offset ahead of the register mean, over up to three rounds, each timed in full
  set target_lead [expr {$::sram_offset * 1e-9}]
  set tolerance [expr {$::tune_sram_tolerance * 1e-9}]
  for {set round 1} {$round <= 3} {incr round} {
    sta::delays_invalid
    set groups [register_groups $corner]
    lassign [register_summary $groups $tiles $corner] earliest mean latest number
    set count 0
    foreach pin $srams {
      set lead [expr {$mean - [pin_arrival $pin $corner]}]
      if {$lead > $target_lead + $tolerance} {
        incr count [add_delay tune_[string map {. _ / _} $pin] [list $pin] [expr {max($lead - $target_lead, $least)}]]
      }
    }
    puts "clock tuning: $count delay cells at the SRAMs in round $round"
    if {$count == 0} break
  }

  # Report
  # Timing is updated in full, as incremental updates after insert_buffer left stale arrivals and a false
  # worst slack of -3.9 ns on the first routed top.
  sta::delays_invalid
  set groups [register_groups $corner]
  lassign [register_summary $groups $tiles $corner] earliest mean latest number
  puts [format "clock tuning: registers now from %.3f to %.3f ns, %.3f ns apart, mean %.3f ns" \
    [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}] [expr {$mean * 1e9}]]
  foreach pin $srams {
    set lead [expr {$mean - [pin_arrival $pin $corner]}]
    puts [format "clock tuning: %-22s %.3f ns ahead of the register mean" $pin [expr {$lead * 1e9}]]
    if {$lead < ($::sram_offset - 0.15) * 1e-9} {
      puts "clock tuning: $pin is late, and adding delay cannot mend it"
    }
  }
}

# Trim the SRAM clocks on the wires of the repaired layout
# The tuning's delay cells are timed without wires, and legalization scatters a chain of them where the rows
# are full: on the first layout with a clock branch for each strip, the chains at u_beam_a and u_elem0 came
# out spread over 30 to 50 um, each buf_1 0.05 ns slower than in a chain kept together, and those two SRAMs
# led the register mean by 0.79 ns where the tuning had them at 1.0 to 1.05 ns. The trim stage measures
# every SRAM on the extracted wires of the repair stage's layout. Where one leads by less than sram_offset,
# it takes out delay cells between the SRAM's clock tap and its pin, the largest that does not overshoot
# first; where one leads by more, it adds delay cells as the tuning does.
proc trim_clock_tree {} {
  set corner slow
  lassign [block_pins] tiles srams
  sta::delays_invalid
  set groups [register_groups $corner]
  lassign [register_summary $groups $tiles $corner] earliest mean latest number
  puts [format "clock trim: %d registers of both levels from %.3f to %.3f ns, %.3f ns apart, mean %.3f ns" \
    $number [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}] [expr {$mean * 1e9}]]
  set target [expr {$::sram_offset * 1e-9}]
  set tolerance [expr {$::tune_sram_tolerance * 1e-9}]
  set least [expr {[lindex $::clock_delay_cells end] * 1e-9}]
  set removed 0
  set added 0
  foreach pin $srams {
    set lead [expr {$mean - [pin_arrival $pin $corner]}]
    set note ""
    if {$lead < $target - $tolerance} {
      set short [expr {$target - $lead}]
      set chain [sram_chain $pin $corner]
      while {$short > $tolerance} {
        set best ""
        foreach item $chain {
          lassign $item name delay
          if {$delay <= $short + $tolerance && ($best eq "" || $delay > [lindex $best 1])} {
            set best $item
          }
        }
        if {$best eq ""} break
        lassign $best name delay
        remove_clock_buffer $name
        append note [format " %s (%.3f ns)" $name [expr {$delay * 1e9}]]
        set chain [lsearch -all -inline -not -index 0 $chain $name]
        set short [expr {$short - $delay}]
        incr removed
      }
      puts [format "clock trim: %-22s %.3f ns ahead, took out%s" $pin [expr {$lead * 1e9}] \
        [expr {$note eq "" ? " nothing: no delay cell short enough" : $note}]]
    } elseif {$lead > $target + $tolerance} {
      set count [add_delay trim_[string map {. _ / _} $pin] [list $pin] [expr {max($lead - $target, $least)}]]
      incr added $count
      puts [format "clock trim: %-22s %.3f ns ahead, %d delay cells added" $pin [expr {$lead * 1e9}] $count]
    } else {
      puts [format "clock trim: %-22s %.3f ns ahead, kept" $pin [expr {$lead * 1e9}]]
    }
  }
  puts "clock trim: $removed delay cells taken out and $added added at the SRAMs"

  # Report, on the wires as they are until the nets are routed again
  sta::delays_invalid
  set groups [register_groups $corner]
  lassign [register_summary $groups $tiles $corner] earliest mean latest number
  foreach pin $srams {
    puts [format "clock trim: %-22s %.3f ns ahead of the register mean, before routing again" $pin \
      [expr {($mean - [pin_arrival $pin $corner]) * 1e9}]]
  }
}

# The delay cells between an SRAM's clock tap and its clock pin, each with its own delay at one corner
proc sram_chain {pin corner} {
  set iterm [[ord::get_db_block] findITerm $pin]
  set chain {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock trim: [[$iterm getNet] getName] has no driver"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *_clk_tap $name]} break
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "clock trim: $name between $pin and its clock tap is no buffer"
    }
    set delay [expr {[pin_arrival $name/X $corner] - [pin_arrival $name/A $corner]}]
    lappend chain [list $name $delay]
    set iterm $input
  }
  return $chain
}

# Take a buffer out of a clock net: its loads join its input net
proc remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  if {[$output getWire] ne "NULL"} {
    odb::dbWire_destroy [$output getWire]
  }
  odb::dbNet_destroy $output
}
