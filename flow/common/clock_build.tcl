# Clock tree pieces

# Delay cells for balancing, each with its delay at the slow corner in ns, longest first
if {![info exists ::clock_delay_cells]} {
  set ::clock_delay_cells {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_1 0.12}
}
set ::clock_fanout 8

# Create a clock net
# A net never takes the name of an instance: insert_buffer names a buffer and its output net alike where both
# are given one base name, and the SPEF's node names are then ambiguous, so that the repair stages' timing
# found 611 clock pins of the first layout with this tree without parasitics.
proc clock_net {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "clock build: net $name would take the name of an instance"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "clock build: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# Name fit for an instance or net, from a hierarchical or bused name
proc clock_name {text} {
  string map {. _ / _ \\ {} [ _ ] _ : _} $text
}

# Centre of a pin, in database units
proc clock_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a list of {pin x y} into groups of at most size, halving it across its longer side
# A set of n items that needs k groups is cut so that one side takes floor(k/2) groups' share of the items,
# which keeps every group within size and the groups of one net within one item of each other.
proc clock_bisect {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {int(ceil(double($count) * ($groups / 2) / $groups))}]
  concat [clock_bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] [clock_bisect [lrange $sorted $cut end] $size]
}

# Centre of a group of {pin x y}
proc clock_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Place a new buffer with its centre at a point, in database units
proc clock_place {inst x y} {
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $box / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Build a clustered tree below a clock net, up to at most top buffers that the net's driver drives
# The sinks are cut into clusters of at most clock_fanout by halving each set across its longer side, and a
# buffer goes at each cluster's centre, level by level. The tree builder's H-tree instead halves a net at each
# level and buffers each branch point, which gave a net of 64 registers five or six levels where eight-way
# clusters need two. cells gives the buffer of each level from the leaves up, the last repeated; sinks whose
# instance keep names stay on the net. Returns the number of levels.
proc build_clock_fanout {net prefix cells top {keep {}}} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getName] in $keep} continue
    lappend items [list $iterm {*}[clock_point $iterm]]
  }
  set level 0
  while {[llength $items] > $top} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "clock build: no cell $cell"
    }
    set next {}
    set index 0
    foreach group [clock_bisect $items $::clock_fanout] {
      lassign [clock_centre $group] x y
      set name ${prefix}_l${level}_$index
      set output [clock_net ${name}_net]
      set inst [odb::dbInst_create $block $master $name]
      clock_place $inst $x $y
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm X] connect $output
      set input [$inst findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr index
    }
    set items $next
    incr level
  }
  return $level
}

# Move a clock gate, or any cell, onto the centre of the pins that its output drives
proc clock_move_to_loads {inst output} {
  set items {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend items [list $iterm {*}[clock_point $iterm]]
    }
  }
  if {[llength $items]} {
    clock_place $inst {*}[clock_centre $items]
  }
}

# Put a chain of delay cells ahead of load pins, coarsest first and the finest next to the loads
# Each cell is inserted at the loads' centre, so the chain is built from its far end. Where it drives several
# registers, a buf_8 drives the routed leaf net, where a buf_2 gave up to 390 ps of clock slew at the
# typical corner. Loads more than 60 um apart get chains of their own: a leaf cluster of the tree builder
# can spread over a millimetre, and its net then came out at 0.5 pF.
proc add_delay {name load_pins delay} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 60.0]
  set points {}
  foreach pin $load_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "clock build: no pin $pin"
    }
    set box [$iterm getBBox]
    lappend points [list $pin [$box xMin] [$box yMin]]
  }
  set points [lsort -integer -index 1 $points]
  set count 0
  while {[llength $points]} {
    lassign [lindex $points 0] first x0 y0
    set group {}
    set rest {}
    foreach point $points {
      lassign $point pin x y
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend group $point
      } else {
        lappend rest $point
      }
    }
    set points $rest
    incr count [add_delay_chain $name $group $delay]
  }
  return $count
}

proc add_delay_chain {name points delay} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  # A tile clock pin is driven by a buf_8 too: the tile's timing view is written with no driving cell on
  # its clock port, and behind a buf_1 at the end of a chain the tiles' registers came out 0.15 ns later
  # than the view's insertion delay, on the layout of 9bd8909 timed flat.
  set strong [expr {$count > 1 || [string match */clk [lindex $points 0 0]]}]
  if {$strong} {
    set delay [expr {$delay - [lindex $::clock_delay_cells end] * 1e-9}]
  }
  set chain {}
  foreach {cell step} $::clock_delay_cells {
    while {$delay >= $step * 1e-9} {
      lappend chain $cell
      set delay [expr {$delay - $step * 1e-9}]
    }
  }
  if {$strong} {
    lappend chain sg13g2_buf_8
  }
  set pins [lmap point $points { sta::get_port_pin_error pin [lindex $point 0] }]
  foreach cell $chain {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net
  }
  return [llength $chain]
}

# Put a buffer right after a weak driver, such as a clock gate, to drive all its output's loads but those that the
# list keep names
# A clock gate is a cell of drive 1: on the first built tile it took 0.45 to 0.52 ns, with 0.35 to 0.38 ns of
# slew, into two buf_16 about 100 um away, and 0.2 ns into one pin beside it.
proc clock_drive_buffer {inst output cell name {keep {}}} {
  set block [ord::get_db_block]
  set net [[$inst findITerm $output] getNet]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$inst getLocation] x y
  clock_place $buffer [expr {$x + [[$inst getMaster] getWidth] + [$master getWidth] / 2}] \
    [expr {$y + [[$inst getMaster] getHeight] / 2}]
  set driven [clock_net ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getName] in $keep} continue
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  return $buffer
}

# Bring the buffers that a driver drives to its side, alternately right and left of it
# The driver's output net is then short, and the buffers' own nets take the distance.
proc clock_gather {inst output} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set right [expr {$x + $width}]
  set left $x
  set side 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    set load_width [[$load getMaster] getWidth]
    if {$side % 2 == 0} {
      $load setLocation $right $y
      incr right $load_width
    } else {
      incr left -$load_width
      $load setLocation $left $y
    }
    incr side
  }
}
