# Top placement settings

# Spread the cells over the strips and pockets
# The blocks take half of the core and the cells under a fifth of the rest. At 0.55 the placer keeps each
# unit together near its blocks and pins, and leaves room for the repair buffers.
set place_density 0.55

# Time the tiles and SRAMs as the tree will clock them
# The tiles' timing views carry their own insertion delay of about 1.55 ns, and the tree clocks the SRAMs
# 1.0 ns ahead of the registers. With ideal clocks the same offsets are set as latencies on their clock pins,
# so that timing-driven placement and repair see those paths as they will be. The tree replaces them.
set_clock_latency -1.55 [get_pins {u_tile0/clk u_tile1/clk u_tile2/clk u_tile3/clk}]
set_clock_latency -1.0 [get_pins {*u_mem/A_CLK}]

# Keep the row-crossing buffers through timing repair on placement estimates
set timing_repair_args {-skip_buffer_removal}


# Buffer each net that crosses the north element SRAM row at the gap that it is routed through
# Over an SRAM the top has no vertical layer, so a net between the engine strip and the north feeder strip is
# routed through the channel between the SRAMs or round an end of the row, often far from its pins, while
# placement and repair count the short way across. A buffer at the gap, on the far side from the driver,
# drives the far loads, so that both halves are estimated as they will be routed. Timing repair on
# placement estimates must not remove them, since it would see only the short way again.
proc pin_side {iterm bottom top} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $top} {
    return north
  } elseif {$y <= $bottom} {
    return south
  }
  return [expr {$y < ($bottom + $top) / 2 ? "south" : "north"}]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Clock nets are left to the tree builder
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk A_CLK GCLK}} {
      return 1
    }
  }
  return 0
}

proc buffer_detours {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block floorplan_halo_um] getValue]]
  set west [[$block findInst u_elem0.u_mem] getBBox]
  set east [[$block findInst u_elem1.u_mem] getBBox]
  set bottom [expr {[$west yMin] - $halo}]
  set top [expr {[$west yMax] + $halo}]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 8.0]

  # Give each gap at most 1.2 buffered nets a micron of its width, about a quarter of its vertical tracks
  # The channel between the two SRAMs is the shortest way for most nets, and with every one of them it
  # overflowed in global routing. A gap under 20 um, such as the east end where the SRAMs meet the core's
  # edge, takes none.
  set ends [list [$core xMin] [$west xMin] [$west xMax] [$east xMin] [$east xMax] [$core xMax]]
  set gaps {}
  set room {}
  foreach {low high} $ends {
    if {[ord::dbu_to_microns [expr {$high - $low}]] < 20.0} continue
    lappend gaps [list [expr {$low + ($low == [$core xMin] ? $inset : $halo + $inset)}] \
                       [expr {$high - ($high == [$core xMax] ? $inset : $halo + $inset)}]]
    lappend room [expr {int(1.2 * [ord::dbu_to_microns [expr {$high - $low}]])}]
  }
  set least [ord::microns_to_dbu 100.0]
  set step [ord::microns_to_dbu 12.0]

  # Find the nets with loads across the row and the path through each gap
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_clock_net $net]} continue
    set driver_side [pin_side $driver $bottom $top]
    set far {}
    set far_x 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[pin_side $iterm $bottom $top] ne $driver_side} {
        lappend far $iterm
        set far_x [expr {$far_x + [pin_x $iterm]}]
      }
    }
    if {![llength $far]} continue
    set far_x [expr {$far_x / [llength $far]}]
    set driver_x [pin_x $driver]
    set paths {}
    foreach gap $gaps {
      lassign $gap low high
      set x [expr {max($low, min($high, ($driver_x + $far_x) / 2))}]
      lappend paths [list $x [expr {abs($driver_x - $x) + abs($x - $far_x) - abs($driver_x - $far_x)}]]
    }
    set order [lsort -integer -index 1 -indices $paths]
    if {[lindex $paths [lindex $order 0] 1] < $least} continue
    lappend crossings [list $far $driver_side $paths $order]
  }

  # Fill the gaps, the nets that lose most by a longer way first
  set ranked [lsort -integer -decreasing -index 0 [lmap crossing $crossings {
    lassign $crossing far driver_side paths order
    list [expr {[lindex $paths [lindex $order 1] 1] - [lindex $paths [lindex $order 0] 1]}] $crossing
  }]]
  set used [lrepeat [llength $gaps] 0]
  set count 0
  foreach item $ranked {
    lassign [lindex $item 1] far driver_side paths order
    foreach gap $order {
      if {[lindex $used $gap] < [lindex $room $gap] || $gap == [lindex $order end]} break
    }
    lset used $gap [expr {[lindex $used $gap] + 1}]
    set x [lindex $paths $gap 0]
    set y [expr {$driver_side eq "south" ? $top + $step : $bottom - $step}]
    set pins [lmap iterm $far { sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name detour -net_name detour_net
    incr count
  }
  puts "place: $count nets buffered at the [llength $gaps] gaps of the north SRAM row, [join $used {, }] from west to east"
}
