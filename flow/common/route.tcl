# Detailed routing of one level

# Read the globally routed level
read_db $::env(BUILD_DIR)/grt.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_iterations 5
set antenna_margin 0
set repair_rounds 4
set route_iterations [expr {$::env(ROUTE_ITERATIONS) ne "" ? $::env(ROUTE_ITERATIONS) : 64}]
if {$::env(ROUTE_TCL) ne ""} {
  source $::env(ROUTE_TCL)
}

source flow/common/antennas.tcl

# Fill the rows
# Fill goes in before the router, which then sees its rails. The kit's decap cells break M1.b, so only plain fill is used.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
set drc_report $::env(BUILD_DIR)/route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# Count the router's markers and the signal nets in them
proc router_markers {report} {
  set count 0
  set nets {}
  set boxes {}
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type:} $text]
    foreach {match x1 y1 x2 y2 layer} [regexp -all -inline -line \
        {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      lappend boxes [list $layer $x1 $y1 $x2 $y2]
    }
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  return [list $count $nets $boxes]
}

# Route the nets in the router's markers again away from them
# The router can spin on a marker for dozens of iterations where the net's guide leaves it no legal path,
# such as a supply strap on the only layer that the guide allows. The marker's spot is kept from the global
# router, 5 um round, while it routes the nets again. Returns the obstructions, to be removed after the
# detailed route.
proc reroute_markers {nets boxes} {
  set margin 5.0
  set blocks {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} continue
    lappend blocks [odb::dbObstruction_create [ord::get_db_block] $tech_layer \
      [ord::microns_to_dbu [expr {$x1 - $margin}]] [ord::microns_to_dbu [expr {$y1 - $margin}]] \
      [ord::microns_to_dbu [expr {$x2 + $margin}]] [ord::microns_to_dbu [expr {$y2 + $margin}]]]
  }
  global_route -start_incremental
  set found 0
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route: no net $name from the router's markers"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr found
    }
  }
  global_route -end_incremental
  puts "route: routing $found nets again away from the markers"
  return $blocks
}

# Repair antennas that the detailed wires brought and reroute the nets of markers, and route again
# Each round repairs what the last detailed route left, antennas with diodes and markers by rerouting, and
# routes in detail once.
set round 0
while {$round < $repair_rounds} {
  set antennas [check_antennas]
  lassign [router_markers $drc_report] markers nets boxes
  puts "route: round $round, $markers DRC markers and $antennas antenna violations"
  set reroute [expr {$markers > 0 && [llength $nets] > 0}]
  if {$antennas == 0 && !$reroute && $antenna_margin == 0} break
  remove_fillers
  set diodes [repair_antennas_with_margin $antennas]
  set blocks {}
  if {$reroute} {
    set blocks [reroute_markers $nets $boxes]
  }
  filler_placement $fill_cells
  global_connect
  if {$antennas == 0 && !$reroute && $diodes == 0} break
  detailed_route {*}$route_args
  foreach block $blocks {
    odb::dbObstruction_destroy $block
  }
  incr round
}
lassign [router_markers $drc_report] markers nets boxes
set antennas [check_antennas -report_file $::env(BUILD_DIR)/route_antennas.rpt]
puts "route: $markers DRC markers and $antennas antenna violations after detailed routing"

# Report timing on the global-route estimate, before extraction
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

# Keep a route that did not converge under another name, so that no later stage takes it
if {$markers > 0 || $antennas > 0} {
  write_db $::env(BUILD_DIR)/route_unfinished.odb
  error "route: $markers DRC markers and $antennas antenna violations left, see $drc_report"
}
write_db $::env(BUILD_DIR)/route.odb
