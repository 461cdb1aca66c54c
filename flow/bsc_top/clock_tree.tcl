# Top clock tree branches and balance

source flow/common/clock_build.tcl

# Branches of clk and their offsets
# The tree builder puts the tiles, the SRAMs and the clock gates on one macro tree clustered across the die, and
# balances it against the free registers only roughly. clk is therefore split at the south pin into
# branches for the free registers, the clock gates, the tiles and the SRAMs, each built as a tree of its
# own, and the branches are then set apart by delay cells: the tiles' registers lie behind the tile's own
# insertion delay, and each SRAM is clocked sram_offset ahead of the registers (Ponoka-BSC specification,
# section Memories). The tree stage builds the SRAMs' offset sram_route_margin larger, and the repair after
# routing delays each SRAM to sram_offset on the extracted wires (flow/bsc_top/clock_tune.tcl).
set ::clock_root_cell sg13g2_buf_16
set ::clock_branch_cell sg13g2_buf_16
set ::sram_offset 1.0
set ::sram_route_margin 0.45
set ::balance_tolerance 0.04
set ::leaf_tolerance 0.10

# Leave some of each branch's and clock gate's delay to the leaves
# The delay cells' estimates are coarse, and a leaf made late by its branch cannot be made early again.
set ::upper_margin 0.05
set ::tile_views $::env(TILE_VIEWS)

# Create a placed buffer between two nets
proc clock_buffer {name master_name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Split clk into its branches and name the nets that the tree builder must buffer
proc prepare_clock_tree {} {
  set block [ord::get_db_block]
  set clk [$block findNet clk]
  set pin [lindex [[lindex [$clk getBTerms] 0] getBPins] 0]
  set x [ord::dbu_to_microns [[$pin getBBox] xMin]]
  set y [expr {[ord::dbu_to_microns [[[$block findInst u_tile3] getBBox] yMin]] - 25.0}]
  set ::strip_bounds [strip_bounds]
  clone_clock_gates $clk
  build_gated_trees

  # Sort every sink of clk onto its branch
  # The registers and clock gates get a branch for each strip of the floorplan, so that no tree spans an
  # SRAM row or a tile: global routing takes a tree's wires round an SRAM row, 0.9 ns later than the tree
  # builder had them, and on the first layout with gate copies a leaf of the one branch for all the strips
  # round the tiles stood north of tile 0 and drove registers in the west strip and in the channel between
  # the tiles, 3.15 ns against a register mean of 2.51 ns.
  set sinks {}
  foreach iterm [$clk getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set region [strip {*}[$inst getLocation]]
    if {[$master getName] eq "bsc_tile"} {
      set branch tiles
    } elseif {[$master isBlock]} {
      set branch srams
    } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
      set branch gates$region
    } else {
      set branch registers$region
    }
    dict lappend sinks $branch $iterm
  }

  # Root at the pin, and a trunk of buf_16 to a hub for each strip
  # The root drives the SRAMs' branch, the south strip's hub and the trunk, which runs up the channel between
  # the tile columns to the channel between the tile rows, where it drives the tiles' branch and the middle
  # strip's hub, and from there west and east along that channel to the side strips' hubs, and on north
  # through the channel between the north element SRAMs to the north feeder strip's and the engine strip's.
  # A strip's branch buffers of registers and of clock gates stand at the hub, the centre of the strip's
  # clock gates and registers, and take the trunk's net there. At release 1.2 every branch buffer stood at
  # the pin, and the tree builder's trees reached the far strips over unbuffered nets of up to 0.24 pF,
  # 0.34 ns at the slow corner.
  set root [clock_net clk_root]
  clock_buffer u_clk_root $::clock_root_cell $clk $root $x $y
  set hubs {}
  foreach region {_south _middle _west _east _north _engine} {
    set members [concat [expr {[dict exists $sinks registers$region] ? [dict get $sinks registers$region] : {}}] \
      [expr {[dict exists $sinks gates$region] ? [dict get $sinks gates$region] : {}}]]
    if {[llength $members]} {
      lassign [clock_centre [lmap iterm $members { list $iterm {*}[clock_point $iterm] }]] hx hy
      dict set hubs $region [list [ord::dbu_to_microns $hx] [ord::dbu_to_microns $hy]]
    }
  }
  set taps [build_trunk $root $x $y $hubs]
  set branches {}
  set moved {}
  foreach branch [lsort [dict keys $sinks]] {
    set parent $root
    set bx $x
    set by [expr {$y + 4.0}]
    if {[regexp {^(registers|gates)(_\w+)$} $branch -> kind region]} {
      lassign [dict get $hubs $region] bx by
      set parent [dict get $taps $region]
    } elseif {$branch eq "tiles"} {
      set parent [dict get $taps tiles]
      lassign [dict get $taps tiles_at] bx by
    }
    set net [clock_net clk_$branch]
    clock_buffer u_clk_$branch $::clock_branch_cell $parent $net $bx $by
    dict set branches $branch $net
    foreach iterm [dict get $sinks $branch] {
      $iterm disconnect
      $iterm connect $net
    }
    dict set moved $branch [llength [dict get $sinks $branch]]
  }
  puts "cts: clk split at ([format %.1f $x], [format %.1f $y]) into $moved"
  build_sram_branch [dict get $branches srams] $x

  # Build each strip's branches of registers and of clock gates by hand, as the gated nets, and leave the tiles'
  # branch and hclk to the tree builder
  # On the first layout with hubs, the tree builder gave the 20 clock gates of the engine strip four levels of
  # buffers below the branch buffer, 0.59 ns at the slow corner, where clusters of eight need one.
  set depths {}
  foreach branch [dict keys $branches] {
    if {[regexp {^(registers|gates)_} $branch]} {
      set cells [expr {[string match gates_* $branch] ? $::branch_tree_cells : $::gate_tree_cells}]
      dict set depths $branch [build_clock_fanout [dict get $branches $branch] ctb_clk_$branch $cells $::clock_fanout]
    }
  }
  puts "cts: strip branches built by hand, levels: $depths"
  set ::cts_nets "clk_tiles hclk"
}

# Build the tree of each gated net by hand
# The tree builder's H-tree halves a gated net's registers at each level and buffers each branch point, and
# at release 1.2 the gated net of u_handover_ctrl.commit_gclk had seven buffers between its gate and its
# registers, 1.05 ns at the slow corner, which set the latency of the whole top. Here each gated net gets a
# tree of eight-way clusters, at most gate_top buffers of which the gate drives; the gate stands at their
# centre and they stand beside it, so that the gate, a cell of drive 1, drives short wires.
set ::gate_tree_cells {sg13g2_buf_8 sg13g2_buf_16}
set ::branch_tree_cells {sg13g2_buf_16}
set ::gate_top 2
proc build_gated_trees {} {
  set depths {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set depth [build_clock_fanout $gated ctb_[clock_name [$gated getName]] $::gate_tree_cells $::gate_top]
    clock_move_to_loads $inst GCLK
    if {$depth > 1} {
      clock_gather $inst GCLK
    }
    dict incr depths $depth
  }
  puts "cts: gated nets built by hand, by levels below the gate: [lsort -stride 2 -integer $depths]"
}

# Trunk of the top's clock, from the root to the strips' hubs
# Returns the net that feeds each strip's hub, and the tiles' branch, with the point where that branch stands.
set ::trunk_cell sg13g2_buf_16
set ::trunk_step 300.0
proc build_trunk {root x y hubs} {
  set block [ord::get_db_block]
  set south [ord::dbu_to_microns [[[$block findInst u_tile3] getBBox] yMax]]
  set north [ord::dbu_to_microns [[[$block findInst u_tile0] getBBox] yMin]]
  set channel [expr {($south + $north) / 2.0}]
  set taps [dict create _south $root]
  set centre [clock_link $root $x $y $x $channel trunk_centre]
  dict set taps tiles $centre
  dict set taps tiles_at [list $x $channel]
  dict set taps _middle $centre
  foreach side {_west _east} {
    if {[dict exists $hubs $side]} {
      dict set taps $side [clock_link $centre $x $channel [lindex [dict get $hubs $side] 0] $channel trunk$side]
    }
  }
  set last $centre
  set last_y $channel
  foreach level {_north _engine} {
    if {[dict exists $hubs $level]} {
      set level_y [lindex [dict get $hubs $level] 1]
      set last [clock_link $last $x $last_y $x $level_y trunk$level]
      set last_y $level_y
      dict set taps $level $last
    }
  }
  return $taps
}

# A straight run of trunk buffers from a point to another, across first and then up or down, with a buffer at
# least every trunk_step and one at the far end; returns the far buffer's output net
proc clock_link {parent x0 y0 x1 y1 name} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $parent
  for {set index 1} {$index <= $steps} {incr index} {
    set along [expr {$length * $index / $steps}]
    if {$along <= abs($x1 - $x0)} {
      set px [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set py $y0
    } else {
      set px $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set py [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set output [clock_net clk_${name}_$index]
    clock_buffer u_clk_${name}_$index $::trunk_cell $net $output $px $py
    set net $output
  }
  return $net
}

# Strips of the floorplan: the engine strip north of the north element SRAM row, the north feeder strip
# between that row and the tiles, the west and east strips beside the tiles, the south feeder strip below
# them and the channels between them
proc strip_bounds {} {
  set block [ord::get_db_block]
  foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_elem0.u_mem} {
    set box [[$block findInst $name] getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [lindex [dict get $boxes u_tile3] 0] [lindex [dict get $boxes u_tile1] 2] \
    [lindex [dict get $boxes u_tile3] 1] [lindex [dict get $boxes u_tile0] 3] [lindex [dict get $boxes u_elem0.u_mem] 3]
}

# Strip of a point, in database units
proc strip {x y} {
  lassign $::strip_bounds west east south north engine
  if {$y >= $engine} {
    return _engine
  } elseif {$y >= $north} {
    return _north
  } elseif {$x < $west} {
    return _west
  } elseif {$x >= $east} {
    return _east
  } elseif {$y < $south} {
    return _south
  }
  return _middle
}

# Give a clock gate a copy of itself in each further strip that holds some of its registers
# The tree builder clusters a gate's registers across the north element SRAM row, so that a branch climbs
# over the row and a leaf comes back under it: on the layouts tuned after routing these were the latest
# registers, 3.25 to 3.42 ns against a register mean of 2.80 to 2.88 ns, and every register more than
# 0.5 ns ahead of them then needed delay cells (574 to 1,852). Each copy takes the same enable and test
# enable, sits on the register of its strip nearest the strip's centre of those registers, and clocks them
# alone; a gate none of whose registers lie in its own strip moves to the strip of most of them. Every gated
# net then lies in one strip, on that strip's branch of clk. The sign-off's equivalence check proves clock
# gates as enables, and the copies are of the same cell, so the registers' next state is unchanged.
proc clone_clock_gates {clk} {
  set block [ord::get_db_block]
  set cloned 0
  set gates 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [[$inst findITerm CLK] getNet] ne $clk} continue
    set strips {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set box [$iterm getBBox]
      dict lappend strips [strip [$box xMin] [$box yMin]] $iterm
    }
    set own [strip {*}[$inst getLocation]]
    if {[dict size $strips] == 1 && [dict exists $strips $own]} continue
    incr gates

    # A gate with none of its registers in its own strip goes to the strip of most of them
    if {![dict exists $strips $own]} {
      set own [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[dict map {name members} $strips { llength $members }]]] 0]
      $inst setLocation {*}[strip_centre [dict get $strips $own]]
      incr moved
    }
    set index 0
    dict for {name members} $strips {
      if {$name eq $own} continue
      set copy [odb::dbInst_create $block $master [$inst getName]_strip$index]
      $copy setLocation {*}[strip_centre $members]
      $copy setPlacementStatus PLACED
      foreach pin {GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          error "cts: clock gate [$inst getName] has no net on $pin"
        }
        [$copy findITerm $pin] connect $net
      }
      [$copy findITerm CLK] connect $clk
      set net [clock_net [$gated getName]_strip$index]
      [$copy findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr cloned
      incr index
    }
  }
  puts "cts: $gates clock gates with registers beyond their strip, $cloned copies, $moved gates moved"
}

# Location of the register nearest the centre of a set of clock pins
proc strip_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set best ""
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best [list $ix $iy]
      set nearest $distance
    }
  }
  return $best
}

# Build the SRAM branch by hand: a buffer in the middle channel for each row of SRAM clock pins, and a
# buffer beside each pin
# The tree builder's SRAM branch ran its nets across the die, one to three SRAMs on each, and across the
# north element SRAM row: on the first layout with the tuning after routing, u_elem0's clock came 0.74 ns
# through the buffer at its pin, behind a 0.57 pF net from the engine strip, and stayed 0.16 ns too late
# for the tuning to mend. Here each net runs up the middle channel or along the strip in front of the pins,
# and the delay that the tuning adds at a pin goes on the short net from the pin's buffer, so that the long
# nets keep their pins and wires. Earlier, delay cells put on the long nets themselves had them routed
# again, and the SRAMs came out up to 0.38 ns later than tuned.
proc build_sram_branch {net x} {
  set rows {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    set edge [$inst getBBox]
    if {[$pin yMin] - [$edge yMin] < [$edge yMax] - [$pin yMax]} {
      set y [expr {[ord::dbu_to_microns [$edge yMin]] - 12.0}]
    } else {
      set y [expr {[ord::dbu_to_microns [$edge yMax]] + 12.0}]
    }
    dict lappend rows [format %.2f $y] [list $iterm [ord::dbu_to_microns [$pin xMin]]]
  }
  set index 0
  dict for {y members} $rows {
    set row_net [clock_net clk_sram_row$index]
    clock_buffer u_clk_sram_row$index $::clock_branch_cell $net $row_net $x $y
    foreach member $members {
      lassign $member iterm px
      set name [string map {. _} [[$iterm getInst] getName]]_clk_tap
      set tap_net [clock_net ${name}_net]
      $iterm disconnect
      clock_buffer $name $::clock_branch_cell $row_net $tap_net $px $y
      $iterm connect $tap_net
    }
    incr index
  }
  puts "cts: SRAM branch built by hand, [dict size $rows] rows of SRAM clock pins"
}

# Read the tile's earliest and latest register insertion delay from its timing view of one corner
# The view gives them as min_ and max_clock_tree_path arcs of clk.
proc tile_insertion_range {corner} {
  set file [open $::tile_views/bsc_tile_$corner.lib]
  set text [read $file]
  close $file
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "cts: no $type rise arc in $::tile_views/bsc_tile_$corner.lib"
    }
    lappend times [expr {$value * 1e-9}]
  }
  return $times
}

# The tile's mean register insertion delay
proc tile_insertion {corner} {
  lassign [tile_insertion_range $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# Arrival of clk at a pin's active edge, at one corner, once timing is up to date
proc pin_arrival {name corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set times [::clock_arrival::at_vertex $vertex [expr {$edge eq "" ? "rise" : $edge}]]
  if {![dict exists $times clk $corner]} {
    error "cts: clk does not reach $name"
  }
  return [dict get $times clk $corner]
}

# Walk up the clock network from a register clock pin to its leaf buffer, clock gate and branch
# A leaf is the buffer that drives the register, where that is neither a clock gate nor a branch buffer.
proc clock_path {iterm} {
  set leaf ""
  set gate ""
  while {1} {
    set net [$iterm getNet]
    if {[regexp {^clk_((registers|gates)\S*)$} [$net getName] -> branch]} {
      return [list $leaf $gate $branch]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set iterm [$inst findITerm CLK]
      continue
    }
    if {$leaf eq "" && $gate eq ""} {
      set leaf [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      error "cts: [$inst getName] on the clock network is no buffer"
    }
  }
}

# Arrival of every register leaf and block clock pin at one corner
proc measure_clock {leaves blocks corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {leaf pins} $leaves {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [pin_arrival $pin $corner]}]
    }
    dict set arrivals $leaf [expr {$total / [llength $pins]}]
  }
  foreach pin $blocks {
    dict set arrivals $pin [pin_arrival $pin $corner]
  }
  return $arrivals
}

# Latest arrival, plus its offset, over a node's leaves and blocks
proc node_arrival {node} {
  upvar 1 below below arrivals arrivals offsets offsets
  tcl::mathfunc::max {*}[lmap member [dict get $below $node] {
    expr {[dict get $arrivals $member] + [dict get $offsets $member]}
  }]
}

# Offsets of the branches
# The target is the latest register leaf at the slow corner, or the tiles' registers if later. The tree is then
# delayed from the top down: each branch root until its latest leaf or block reaches its target, then each clock
# gate, then each leaf buffer and block pin, and a last round of single buffers makes up what is short.
proc balance_clock_tree {} {
  set corner slow
  set block [ord::get_db_block]
  set tile_delay [tile_insertion $corner]

  # Find the leaves, clock gates, tiles and SRAMs, and what lies below each node
  set leaves {}
  set below {}
  set offsets {}
  set loads {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_path $iterm] leaf gate branch
    if {$leaf eq ""} {
      set leaf [expr {$gate eq "" ? "u_clk_$branch" : $gate}]
    }
    set leaf leaf:$leaf
    dict lappend leaves $leaf [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict set offsets $leaf 0.0
    dict set below branch:$branch $leaf {}
    dict set below $leaf $leaf {}
    dict set loads branch:$branch [list u_clk_$branch/A]
    if {$gate ne ""} {
      dict set below $gate $leaf {}
      dict set loads $gate [list $gate/CLK]
    }
    # A leaf buffer is delayed at its input, by one chain for all its registers
    if {[string match leaf:u_clk_* $leaf] || $leaf eq "leaf:$gate"} {
      dict lappend loads $leaf [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      dict set loads $leaf [list [string range $leaf 5 end]/A]
    }
  }
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "bsc_tile"} {
      set pin [$inst getName]/clk
      set branch tiles
      dict set offsets $pin $tile_delay
    } elseif {[$master isBlock]} {
      set pin [$inst getName]/A_CLK
      set branch srams
      dict set offsets $pin [expr {($::sram_offset + $::sram_route_margin) * 1e-9}]
    } else {
      continue
    }
    lappend blocks $pin
    dict set below branch:$branch $pin {}
    dict set below $pin $pin {}
    dict set loads branch:$branch [list u_clk_$branch/A]
    dict set loads $pin [list $pin]
  }
  set below [dict map {node members} $below { dict keys $members }]

  # Set the target
  set arrivals [measure_clock $leaves $blocks $corner]
  set ranked {}
  dict for {member arrival} $arrivals {
    if {![string match *A_CLK $member]} {
      lappend ranked [expr {$arrival + [dict get $offsets $member]}]
    }
  }
  set target [tcl::mathfunc::max {*}$ranked]
  set spread [expr {$target - [tcl::mathfunc::min {*}[lmap leaf [dict keys $leaves] { dict get $arrivals $leaf }]]}]
  puts [format "cts: %d register leaves under %d nodes, %d blocks; target %.3f ns at the %s corner, leaves %.3f ns apart, tile insertion %.3f ns" \
    [dict size $leaves] [dict size $below] [llength $blocks] [expr {$target * 1e9}] $corner [expr {$spread * 1e9}] \
    [expr {$tile_delay * 1e9}]]
  set ranked {}
  dict for {member arrival} $arrivals {
    if {![string match *A_CLK $member]} {
      lappend ranked [list $member [expr {($arrival + [dict get $offsets $member]) * 1e9}]]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 4] {
    puts [format "cts: before balancing, %-50s at %.3f ns" {*}$item]
  }

  # Delay the branches, then the clock gates, then the leaves and block pins
  set tolerance [expr {$::balance_tolerance * 1e-9}]
  set added 0
  foreach {level label} {branch "branch roots" gate "clock gates" leaf "leaves"} {
    set nodes {}
    dict for {node load} $loads {
      if {[string match branch:* $node]} {
        set kind branch
      } elseif {[dict exists $leaves $node] || $node in $blocks} {
        set kind leaf
      } else {
        set kind gate
      }
      if {$kind eq $level} {
        lappend nodes $node
      }
    }
    set count 0
    set least [expr {$level eq "leaf" ? $::leaf_tolerance * 1e-9 : $tolerance}]
    foreach node $nodes {
      set need [expr {$target - [node_arrival $node]}]
      if {$level ne "leaf"} {
        set need [expr {$need - $::upper_margin * 1e-9}]
      }
      if {$need > $least} {
        incr count [add_delay [string map {. _ / _ \\ {} [ _ ] _ : _} $node] [dict get $loads $node] $need]
      }
    }
    incr added $count
    set arrivals [measure_clock $leaves $blocks $corner]
    puts "cts: $count delay cells at the $label"
  }

  # Make up what is short with buffers
  for {set round 1} {$round <= 3} {incr round} {
    set count 0
    dict for {node load} $loads {
      if {![dict exists $leaves $node] && $node ni $blocks} continue
      set need [expr {$target - [node_arrival $node]}]
      if {$need > $::leaf_tolerance * 1e-9} {
        incr count [add_delay [string map {. _ / _ \\ {} [ _ ] _} $node]_trim $load [expr {max($need, 0.12e-9)}]]
      }
    }
    incr added $count
    if {$count == 0} break
    set arrivals [measure_clock $leaves $blocks $corner]
    puts "cts: $count trim buffers in round $round"
  }
  puts "cts: $added delay cells in all"

  # Report the spread at both corners
  foreach corner {slow fast} {
    set arrivals [measure_clock $leaves $blocks $corner]
    set times [lmap leaf [dict keys $leaves] { dict get $arrivals $leaf }]
    puts [format "cts: %s corner, register leaves from %.3f to %.3f ns" $corner \
      [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
    foreach pin $blocks {
      puts [format "cts: %s corner, %-22s clock pin at %.3f ns" $corner $pin [expr {[dict get $arrivals $pin] * 1e9}]]
    }
    set ranked [lsort -real -decreasing -index 1 [lmap leaf [dict keys $leaves] { list $leaf [dict get $arrivals $leaf] }]]
    foreach item [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
      puts [format "cts: %s corner, leaf %-40s at %.3f ns" $corner [lindex $item 0] [expr {[lindex $item 1] * 1e9}]]
    }
  }
}

# Hold the tree in place
# Later legalization would otherwise move the delay chains and clock gates, and undo the balance.
proc fix_clock_tree {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* $name] || [string match *_delay* $name] || [string match *_trim* $name] \
        || [string match *_clk_tap* $name] \
        || [string match u_clk_* $name] || $master eq "sg13g2_slgcp_1"} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "cts: $count clock tree cells held in place"
}

# Bring back the tree buffers that legalization put across an SRAM from their driver and loads
# The tree builder places its buffers at Steiner points, some of them over the north element SRAM row, and
# legalization then moves them to the nearest free row, which may be beyond the SRAMs from both their driver
# and their loads. Such a buffer's nets are routed round the row, up to 0.35 ns later than the tree builder
# estimated them. Each buffer whose nets cross an SRAM is moved to the centre of its driver and loads, or
# where that falls on an SRAM, to whichever side of it crosses fewest, in two rounds so that a parent's move
# counts for its children.
proc sram_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "bsc_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether the way between two points runs across an SRAM from one of its long sides to the other
proc crosses_sram {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {min($y0, $y1) < $yl && max($y0, $y1) > $yh && min($x0, $x1) < $xh && max($x0, $x1) > $xl} {
      return 1
    }
  }
  return 0
}

proc place_clock_tree {} {
  set boxes [sram_boxes]
  set margin [ord::microns_to_dbu 4.0]
  foreach round {1 2} {
    set moved 0
    set crossing 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      set driver [$input getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] dx dy
      set points [list [list $dx $dy]]
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          set box [$load getBBox]
          lappend points [list [$box xMin] [$box yMin]]
        }
      }
      lassign [$inst getLocation] x y
      set before 0
      foreach point $points {
        incr before [crosses_sram $boxes $x $y {*}$point]
      }
      if {$before == 0} continue
      set cx [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
      set candidates [list [list $cx $cy]]
      foreach box $boxes {
        lassign $box xl yl xh yh
        if {$cx > $xl && $cx < $xh && $cy > $yl && $cy < $yh} {
          set candidates [list [list $cx [expr {$yl - $margin}]] [list $cx [expr {$yh + $margin}]]]
        }
      }
      set best $before
      foreach candidate $candidates {
        set after 0
        foreach point $points {
          incr after [crosses_sram $boxes {*}$candidate {*}$point]
        }
        if {$after < $best} {
          set best $after
          set place $candidate
        }
      }
      if {$best < $before} {
        $inst setLocation {*}$place
        incr moved
      }
      if {$best > 0} {
        incr crossing
      }
    }
    puts "cts: round $round, $moved tree buffers moved off the far side of an SRAM, $crossing left across one"
  }
}
