# Repair of one routed level on its extracted wires

# Read the routed level
read_db $::env(BUILD_DIR)/route.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
source flow/common/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin 0.05
set hold_margin 0.03
set design_repair_args {}
set eco_design_repair 1
set eco_setup_args {}
set antenna_iterations 5
set route_iterations 64
set eco_slew_sizing 0
set eco_clock_slew 0.2
set eco_macro_slew 0.55
set eco_macro_cells {}
if {$::env(ECO_TCL) ne ""} {
  source $::env(ECO_TCL)
}
set block [ord::get_db_block]

proc report_eco {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Time the routed level on its extracted wires, which a session of its own wrote
read_extracted $::env(BUILD_DIR)/route.spef
report_eco "routed, extracted"

# Record every cell and every net's pins ahead of the edits
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# Open the routing for edits
remove_fillers
global_route -start_incremental

# Size up the drivers of pins over a slew limit, and where the level asks, of register clock pins and of
# the inputs of the macros named in eco_macro_cells over slews of its own
# Sizing keeps every net as extracted. eco_clock_slew (ns, slow corner) stands for the sign-off's 150 ps
# clock slew limit at the typical corner, where the slow corner's slews are about 1.45 times the typical
# ones; eco_macro_slew keeps a margin below the SRAMs' 0.6 ns input limit.
proc next_size {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> base size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger <= $size} continue
    set name $base$bigger
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $name
    }
  }
  return ""
}

proc slew_drivers {} {
  set pins {}
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins [get_pins $pin]
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $::eco_clock_slew} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::eco_macro_cells} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::eco_macro_slew} {
        lappend pins $pin
      }
    }
  }
  set drivers {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [get_full_name $pin]
    }
  }
  return $drivers
}

if {$eco_slew_sizing} {
  set sized 0
  dict for {name pin} [slew_drivers] {
    set inst [$block findInst $name]
    set bigger [next_size $inst]
    if {$bigger eq ""} {
      puts "eco: no larger cell for $name ([[$inst getMaster] getName]), which drives $pin"
      continue
    }
    puts "eco: $name from [[$inst getMaster] getName] to $bigger, for the slew at $pin"
    replace_cell $name $bigger
    incr sized
  }
  puts "eco: $sized drivers sized up for slew; left over a limit: [dict size [slew_drivers]] drivers"
}

# Tune the clock tree on the extracted wires, where the level asks
if {[info procs tune_clock_tree] ne ""} {
  tune_clock_tree
}

# Repair setup and hold, and slew and capacitance where the level asks
# Nets that the edits make or split have no extracted wires, so the repair sees them without wire load
# until the next extraction. Sizing keeps every net as extracted, and hold buffers make short nets only.
if {$eco_design_repair} {
  repair_design {*}$design_repair_args
}
repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_args
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_connect

# Legalize the new and resized cells around the others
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
# The incremental global route then routes exactly those nets again.
set moved {}
foreach name $changed {
  dict set moved $name 1
}
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $moved [$inst getName]] || [$inst getLocation] ne [lindex [dict get $cells [$inst getName]] 1]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: [llength $changed] new or resized cells, $dropped nets to route again"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt

# Fill and route in detail
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_report $::env(BUILD_DIR)/eco_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the new wires brought, and route again
set round 0
while {[check_antennas] > 0 && $round < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations $antenna_iterations
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr round
}
set antennas [check_antennas -report_file $::env(BUILD_DIR)/eco_antennas.rpt]

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco: $markers DRC markers and $antennas antenna violations after detailed routing"

report_design_area

if {$markers > 0 || $antennas > 0} {
  write_db $::env(BUILD_DIR)/eco_unfinished.odb
  error "eco: $markers DRC markers and $antennas antenna violations left, see $drc_report"
}
write_db $::env(BUILD_DIR)/eco.odb
