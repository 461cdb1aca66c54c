# Top floorplan check
#
# Run from the repository root: make bsc_top-check-floorplan, or with DATABASE and the flow's routing layers in
# the environment. Exits non-zero on any violation or when something cannot be checked.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok:   $message"
}

# Read the database
foreach name {DATABASE MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is missing; run through make bsc_top-check-floorplan"
    exit 1
  }
}
if {![file exists $::env(DATABASE)]} {
  puts "FAIL: no database $::env(DATABASE)"
  exit 1
}
puts "Checking $::env(DATABASE) against the bsc_top floorplan"
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Find a block instance by name pattern
proc block_inst {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}$" [$inst getName]]} {
      return $inst
    }
  }
  fail "no block instance matches $pattern"
  return ""
}

proc check_near {what value target tolerance} {
  if {abs($value - $target) <= $tolerance} {
    pass [format "%s %.2f (target %.2f +- %.2f)" $what $value $target $tolerance]
  } else {
    fail [format "%s %.2f, target %.2f +- %.2f" $what $value $target $tolerance]
  }
}

# Outline derived from the blocks and the recorded strips
set plan {}
foreach name {west_strip east_strip channel feeder_strip north_feeder_strip engine_strip halo} {
  set property [odb::dbDoubleProperty_find $block floorplan_${name}_um]
  if {$property eq "NULL"} {
    fail "the database does not record floorplan_${name}_um"
    dict set plan $name 0.0
  } else {
    dict set plan $name [$property getValue]
  }
}
set tile [block_inst u_tile0]
set sram [block_inst {u_elem0[./]u_mem}]
if {$tile eq "" || $sram eq ""} {
  puts "FLOORPLAN CHECK FAILED: blocks missing"
  exit 1
}
set tile_width [um [[$tile getMaster] getWidth]]
set tile_height [um [[$tile getMaster] getHeight]]
set sram_width [um [[$sram getMaster] getWidth]]
set sram_height [um [[$sram getMaster] getHeight]]
set width [expr {[dict get $plan west_strip] + 2 * max($tile_width, $sram_width) + [dict get $plan channel] + [dict get $plan east_strip]}]
set height [expr {3 * $sram_height + 2 * $tile_height + [dict get $plan channel] \
                  + [dict get $plan feeder_strip] + [dict get $plan north_feeder_strip] + [dict get $plan engine_strip]}]
check_near "core width from blocks and strips (um)" [um [$core dx]] $width 0.5
check_near "core height from SRAMs, tiles and strips (um)" [um [$core dy]] $height 3.8

# Tiles in a 2 x 2 array, the south row mirrored, with channels between them
set expected {u_tile0 R0 u_tile1 R0 u_tile2 MX u_tile3 MX u_elem0 R0 u_elem1 R0 u_elem2 MX u_elem3 MX u_beam_a R0 u_beam_b R0}
dict for {name orient} $expected {
  set inst [block_inst "${name}(\[./\]u_mem)?"]
  if {$inst eq ""} continue
  set box($name) [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box($name) xMin] < [$die xMin] || [$box($name) xMax] > [$die xMax] ||
      [$box($name) yMin] < [$die yMin] || [$box($name) yMax] > [$die yMax]} {
    fail "$name leaves the die"
  }
}
if {$failures == 0} {
  pass "tiles and SRAMs in their planned orientations and fixed"
}
set channel [dict get $plan channel]
check_near "channel between tiles 0 and 1 (um)" [um [expr {[$box(u_tile1) xMin] - [$box(u_tile0) xMax]}]] $channel 0.5
check_near "channel between tiles 3 and 2 (um)" [um [expr {[$box(u_tile2) xMin] - [$box(u_tile3) xMax]}]] $channel 0.5
check_near "channel between tiles 3 and 0 (um)" [um [expr {[$box(u_tile0) yMin] - [$box(u_tile3) yMax]}]] $channel 0.5
check_near "channel between tiles 2 and 1 (um)" [um [expr {[$box(u_tile1) yMin] - [$box(u_tile2) yMax]}]] $channel 0.5
check_near "gap between SRAMs 3 and 2, the clock's way in (um)" [um [expr {[$box(u_elem2) xMin] - [$box(u_elem3) xMax]}]] $channel 0.5
if {[$box(u_tile0) xMin] < [$box(u_tile1) xMin] && [$box(u_tile0) yMin] > [$box(u_tile3) yMin] &&
    [$box(u_tile2) xMin] > [$box(u_tile3) xMin] && [$box(u_tile1) yMin] > [$box(u_tile2) yMin]} {
  pass "tile 0 north-west, 1 north-east, 2 south-east, 3 south-west"
} else {
  fail "tiles are not in the order 0 north-west, 1 north-east, 2 south-east, 3 south-west"
}

# SRAM rows: each over or under its tile, outer rows flush with the core
# A block lies over another when it is wholly above it and shares more than half of the narrower width (249.6 um
# of a tile). The north element SRAMs reach 325 um beyond the outer edges of their tiles to widen the channel
# between them, and still share 459.5 um. An SRAM in the other column shares nothing, since the columns are 50 um
# apart, and an SRAM in the wrong row breaks the order.
proc above {upper lower} {
  upvar box box
  set shared [expr {min([$box($upper) xMax], [$box($lower) xMax]) - max([$box($upper) xMin], [$box($lower) xMin])}]
  set narrower [expr {min([$box($upper) getDX], [$box($lower) getDX])}]
  return [expr {2 * $shared > $narrower && [$box($upper) yMin] >= [$box($lower) yMax]}]
}
foreach {upper lower} {u_elem0 u_tile0 u_elem1 u_tile1 u_tile3 u_elem3 u_tile2 u_elem2 u_beam_a u_elem0 u_beam_b u_elem1} {
  if {[above $upper $lower]} {
    pass "$upper lies above $lower, over more than half of the narrower width"
  } else {
    fail "$upper does not lie above $lower over more than half of the narrower width"
  }
}
foreach name {u_elem2 u_elem3} {
  check_near "$name south edge against the core (um)" [um [expr {[$box($name) yMin] - [$core yMin]}]] 0.0 0.01
}
foreach name {u_beam_a u_beam_b} {
  check_near "$name north edge against the core (um)" [um [expr {[$core yMax] - [$box($name) yMax]}]] 0.0 0.01
}

# Pins: edges, lane order and the clock gap
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}
proc ports {patterns} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}
proc check_side {patterns side} {
  set bterms [ports $patterns]
  if {[llength $bterms] == 0} {
    fail "no pin matches $patterns"
    return
  }
  set wrong 0
  foreach bterm $bterms {
    if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne $side} {
      fail "pin [$bterm getName] is not on the $side edge"
      incr wrong
    }
  }
  if {!$wrong} {
    pass "[llength $bterms] pins of $patterns on the $side edge"
  }
}
check_side {modem_*} north
check_side {h* hclk hresetn} west
check_side {lane*} east
check_side {clk rst_n scan_* test_mode} south
set count [llength [ports *]]
set sides 0
foreach bterm [ports *] {
  if {[pin_side $bterm] ne "inside"} { incr sides }
}
if {$sides != $count} {
  fail "[expr {$count - $sides}] of $count signal pins are off the die edge"
}

# Lanes in order down the east edge, each lane's pins together
set previous_low ""
for {set lane 0} {$lane < 4} {incr lane} {
  set ys {}
  foreach bterm [ports "lane${lane}_*"] {
    lappend ys [[$bterm getBBox] yCenter]
  }
  if {[llength $ys] != 34} {
    fail "lane $lane has [llength $ys] pins, expected 34"
    continue
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  if {$previous_low ne "" && $high >= $previous_low} {
    fail "lane $lane pins reach above lane [expr {$lane - 1}]"
  } else {
    pass [format "lane %d pins between %.1f and %.1f um" $lane [um $low] [um $high]]
  }
  set previous_low $low
}

# Clock and reset at the south centre, between SRAMs 3 and 2
foreach name {clk rst_n} {
  set x [[[$block findBTerm $name] getBBox] xCenter]
  if {$x > [$box(u_elem3) xMax] && $x < [$box(u_elem2) xMin]} {
    pass [format "%s at %.1f um, between SRAMs 3 and 2" $name [um $x]]
  } else {
    fail [format "%s at %.1f um, outside the gap between SRAMs 3 and 2" $name [um $x]]
  }
}

# Routing layers and supply
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$low >= 1 && $high == [[$tech findLayer Metal5] getRoutingLevel]} {
  pass "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
} else {
  fail "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned up to Metal5"
}
set top_metal2 [$tech findLayer TopMetal2]
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
if {[dict exists $supply_layers TopMetal2]} {
  fail "the grid has shapes on TopMetal2, which is left to the chip"
} elseif {[dict exists $supply_layers Metal5] && [dict exists $supply_layers TopMetal1]} {
  pass "grid on [lsort [dict keys $supply_layers]], nothing on TopMetal2"
} else {
  fail "grid layers [lsort [dict keys $supply_layers]] lack Metal5 or TopMetal1"
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] eq "TopMetal1"} {
    pass "$name pins on TopMetal1 only"
  } else {
    fail "$name pins on {[lsort -unique $layers]}, planned TopMetal1"
  }
}

# Every block supply pin on its net, under Metal4 to Metal5 vias of that net
set vias {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend vias $net_name [list [$wire xMin] [$wire yMin]]
      }
    }
  }
}
set before $failures
dict for {name orient} $expected {
  set inst [block_inst "${name}(\[./\]u_mem)?"]
  if {$inst eq ""} continue
  set supplies 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supplies
    set net [$iterm getNet]
    set kind [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $kind} {
      fail "$name/[[$iterm getMTerm] getName] is not on $kind"
    }
  }
  if {$supplies == 0} {
    fail "$name has no supply pins in its view"
  }
  foreach net_name {VDD VSS} {
    set count 0
    if {[dict exists $vias $net_name]} {
      foreach point [dict get $vias $net_name] {
        lassign $point x y
        if {$x >= [$box($name) xMin] && $x <= [$box($name) xMax] && $y >= [$box($name) yMin] && $y <= [$box($name) yMax]} {
          incr count
        }
      }
    }
    if {$count == 0} {
      fail "no $net_name via from Metal4 over $name: its Metal4 supply pins miss the Metal5 straps"
    }
  }
}
if {$failures == $before} {
  pass "every block supply pin on VDD or VSS, and every block under vias from Metal4 of both nets"
}

# Metal1 to Metal4 blocked over every tile, by its abstract and the top's own obstructions
set before $failures
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
  set inst [block_inst $name]
  set master [$inst getMaster]
  set tile_box [$inst getBBox]
  set tile_area [expr {double([$tile_box getDX]) * [$tile_box getDY]}]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    set covered 0.0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer_name} {
        set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
      }
    }
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[[$obstruction_box getTechLayer] getName] ne $layer_name} continue
      set dx [expr {min([$obstruction_box xMax], [$tile_box xMax]) - max([$obstruction_box xMin], [$tile_box xMin])}]
      set dy [expr {min([$obstruction_box yMax], [$tile_box yMax]) - max([$obstruction_box yMin], [$tile_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + double($dx) * $dy}]
      }
    }
    if {$covered < 0.995 * $tile_area} {
      fail [format "%s: %.1f%% of the outline blocked on %s, so the top could route there" \
        $name [expr {100.0 * $covered / $tile_area}] $layer_name]
    }
  }
}
if {$failures == $before} {
  pass "Metal1 to Metal4 blocked over every tile"
}

# Placement of the cells
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced cells are not placed"
} else {
  pass "every cell placed"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures violations"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
