# Floorplan and scan check
#
# Run from the repository root: make check LEVEL=name, or with DATABASE, LEVEL and the flow settings in the
# environment. Exits non-zero on any violation or when something cannot be checked.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok:   $message"
}

# Read the settings and the database
foreach name {LEVEL BUILD_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION ASPECT_RATIO SCAN_CHAINS SYNC_FIRST_STAGE} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting $name is missing; run through make check"
    exit 1
  }
}
set level $::env(LEVEL)
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} else {
  set database $::env(BUILD_DIR)/place.odb
}
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
puts "Checking $database against the $level floorplan"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Compare a figure with a target
proc check_near {what value target tolerance} {
  if {abs($value - $target) <= $tolerance} {
    pass [format "%s %.3f (target %.3f +- %.3f)" $what $value $target $tolerance]
  } else {
    fail [format "%s %.3f, target %.3f +- %.3f" $what $value $target $tolerance]
  }
}

# Edge of the die that a pin touches
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}

# Centre of a pin along its edge, as a fraction of the edge
proc pin_position {bterm} {
  global die
  set box [$bterm getBBox]
  if {[pin_side $bterm] in {north south}} {
    return [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]
  }
  return [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]
}

# Hold every port that matches a pattern to one side and a span of that side
proc check_pins {patterns side {from 0.0} {to 1.0}} {
  global block
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    incr count
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      fail "pin $name is not placed"
      continue
    }
    set actual [pin_side $bterm]
    set position [pin_position $bterm]
    if {$actual ne $side} {
      fail "pin $name is on the $actual edge, not the $side edge"
    } elseif {$position < $from - 0.005 || $position > $to + 0.005} {
      fail [format "pin %s at %.3f of the %s edge, outside %.2f to %.2f" $name $position $side $from $to]
    }
  }
  if {$count == 0} {
    fail "no pin matches $patterns"
  } else {
    pass "$count pins of $patterns checked on the $side edge between $from and $to"
  }
}

# Outline and utilization at the floorplan step
proc check_outline {utilization aspect} {
  global block die_width die_height
  set property [odb::dbDoubleProperty_find $block floorplan_utilization_pct]
  if {$property eq "NULL"} {
    fail "the database does not record the utilization of its floorplan step"
  } else {
    check_near "utilization at the floorplan step (%)" [$property getValue] $utilization 0.5
  }
  check_near "aspect ratio (width / height)" [expr {$die_width / $die_height}] $aspect 0.01
}

# Routing layers of the flow and supply shapes of the database
proc check_layers {lowest highest} {
  global tech block
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
  set highest_level [[$tech findLayer $highest] getRoutingLevel]
  if {$low >= $lowest_level && $high <= $highest_level} {
    pass "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), within $lowest to $highest"
  } else {
    fail "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) leaves $lowest to $highest"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $highest_level} {
          fail "supply net [$net getName] has a shape on [$layer getName]"
          return
        }
      }
    }
  }
  pass "no supply shape above $highest"
}

# Supply pins on one layer
proc check_supply_pins {layer} {
  global block
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no $name pin"
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {$layers eq [list $layer]} {
      pass "$name pins on $layer only"
    } else {
      fail "$name pins on {$layers}, expected $layer"
    }
  }
}

# No placement blockage or halo
proc check_no_keepouts {} {
  global block
  set count [llength [$block getBlockages]]
  set halos 0
  foreach inst [$block getInsts] {
    if {[$inst getHalo] ne "NULL"} { incr halos }
  }
  if {$count == 0 && $halos == 0} {
    pass "no keep-out or halo"
  } else {
    fail "$count blockages and $halos halos where none are planned"
  }
}

# Next stage of a chain after a net: a scan input, reached through buffers, or the chain's output port
proc next_in_chain {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return port }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "*buf*" [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_in_chain [$output getNet] $port]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}

# Trace the scan chains from their inputs, counting every flip-flop once
proc check_scan {chains} {
  global block
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"} continue
    if {[$inst findITerm SCD] eq "NULL"} {
      incr plain
    } else {
      dict set flops [$inst getName] 0
    }
  }
  if {$plain > 0} {
    fail "$plain flip-flops have no scan input"
  }
  set found 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "no connected port scan_in\[$chain\]"
      continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set next [next_in_chain $net "scan_out\[$chain\]"]
    while {$next ne "" && $next ne "port"} {
      if {[dict get $flops [$next getName]]} {
        fail "scan chain $chain runs into [$next getName] twice"
        break
      }
      dict set flops [$next getName] 1
      incr length
      set last [$next getName]
      set next [next_in_chain [[$next findITerm Q] getNet] "scan_out\[$chain\]"]
    }
    if {$next ne "port" || $length == 0} {
      fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
      continue
    }
    if {[string match $::env(SYNC_FIRST_STAGE) $last]} {
      fail "scan chain $chain ends on synchronizer stage $last"
    }
    pass "scan chain $chain holds $length flip-flops and ends on $last"
    incr found
  }
  set missing 0
  dict for {name seen} $flops {
    if {!$seen} { incr missing }
  }
  if {$missing > 0} {
    fail "$missing scan flip-flops are in no chain"
  } elseif {$found == $chains} {
    pass "$chains scan chains cover all [dict size $flops] scan flip-flops"
  }
}

# Level targets
switch $level {
  bsc_tile {
    check_outline 58.0 1.5
    if {$::env(CORE_UTILIZATION) != 58 || $::env(ASPECT_RATIO) != 1.5} {
      fail "flow settings CORE_UTILIZATION $::env(CORE_UTILIZATION), ASPECT_RATIO $::env(ASPECT_RATIO), targets 58 and 1.5"
    }
    check_layers Metal1 Metal4
    check_supply_pins Metal4
    check_no_keepouts
    check_pins {rec_valid rec_data*} north 0.0 0.70
    check_pins {wt_valid wt_data*} north 0.70 1.0
    check_pins {clk} south 0.48 0.52
    check_pins {rst_n bc_* stall scan_* test_mode} south
    check_pins {stall} south 0.9 1.0
    if {$::env(SCAN_CHAINS) != 2} {
      fail "flow setting SCAN_CHAINS $::env(SCAN_CHAINS), target 2"
    }
    check_scan 2
  }
  default {
    fail "no floorplan targets for level $level"
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures violations"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
