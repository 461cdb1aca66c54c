# Incremental routing of a routed level after edits, for the repair stages

# Record every cell and every net's pins ahead of the edits, and open the routing for edits
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

proc open_routing {} {
  set block [ord::get_db_block]
  set ::layout_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::layout_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set ::layout_pins [dict create]
  foreach net [$block getNets] {
    dict set ::layout_pins [$net getName] [net_pins $net]
  }
  remove_fillers
  global_route -start_incremental
}

# Legalize the new and resized cells around the others, route again every net whose pins changed or moved,
# fill, and route in detail; stops with an error on any marker or antenna violation left
# stage names the reports: BUILD_DIR/STAGE_congestion.rpt, STAGE_drc.rpt and STAGE_antennas.rpt.
proc route_changes {stage} {
  set block [ord::get_db_block]
  set cells $::layout_cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
      if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        $inst setPlacementStatus PLACED
      }
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
  }
  check_placement -verbose

  # Drop the wires of every net whose pins changed or moved
  # The incremental global route then routes exactly those nets again. It has already dropped the wires of
  # nets whose pins were connected or disconnected, so every such net counts, wired or not.
  set moved {}
  foreach name $changed {
    dict set moved $name 1
  }
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $::layout_pins $name] || [dict get $::layout_pins $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $moved [$inst getName]] || [$inst getLocation] ne [lindex [dict get $cells [$inst getName]] 1]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr dropped
    }
  }
  puts "$stage: [llength $changed] new or resized cells, $dropped nets to route again"
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/${stage}_congestion.rpt

  # Fill and route in detail
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  set drc_report $::env(BUILD_DIR)/${stage}_drc.rpt
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $::route_iterations -verbose 1]
  detailed_route {*}$route_args

  # Repair antennas that the new wires brought, and route again
  set round 0
  while {$round < 2} {
    set violations [check_antennas]
    if {$violations == 0 && $::antenna_margin == 0} break
    set diodes [repair_antennas_keeping_fill $violations]
    if {$violations == 0 && $diodes == 0} break
    detailed_route {*}$route_args
    incr round
  }
  set antennas [check_antennas -report_file $::env(BUILD_DIR)/${stage}_antennas.rpt]

  # Count the router's markers
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "$stage: $markers DRC markers and $antennas antenna violations after detailed routing"
  report_design_area
  if {$markers > 0 || $antennas > 0} {
    write_db $::env(BUILD_DIR)/${stage}_unfinished.odb
    error "$stage: $markers DRC markers and $antennas antenna violations left, see $drc_report"
  }
}

# Hold the row fill while antennas are repaired after an ECO
# After an ECO's detailed route, filler_placement places nothing once remove_fillers has run in the same session,
# which left the top without fill. The fill is therefore put back cell by cell where no diode went in, and a
# filler placement that places nothing stops the stage.
proc repair_antennas_keeping_fill {violations} {
  set block [ord::get_db_block]
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::fill_cells} {
      lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  set diodes [repair_antennas_with_margin $violations]
  if {$diodes == 0} {
    foreach cell $fill {
      lassign $cell name master location orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  } else {
    filler_placement $::fill_cells
    set placed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $::fill_cells} {
        incr placed
      }
    }
    if {[llength $fill] > 0 && $placed == 0} {
      error "antennas: filler placement placed nothing after the repair"
    }
  }
  global_connect
  return $diodes
}
