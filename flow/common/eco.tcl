# Repair of one routed level on its extracted wires
# The repair stage (eco) reads the routed level; a level's clock trim stage (ECO_STAGE=trim) reads the
# repaired one, trims its clock tree and repairs again.
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
if {$stage ni {eco trim}} {
  error "eco: unknown stage $stage"
}
set from [dict get {eco route trim eco} $stage]

# Read the routed level
read_db $::env(BUILD_DIR)/$from.odb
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
set antenna_margin 0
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
read_extracted $::env(BUILD_DIR)/$from.spef
report_eco "$from, extracted"

# Record the layout and open the routing for edits
source flow/common/antennas.tcl
source flow/common/reroute.tcl
open_routing

# Size up the drivers of pins over a slew or capacitance limit, and where the level asks, of register clock pins and of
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
  # Drivers over their capacitance limit too: the sign-off run of the first top with gate copies found one
  # register output at 326 fF against 300, which the repair had reported and left.
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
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

if {$stage eq "eco" && $eco_slew_sizing} {
  set sized 0
  dict for {name pin} [slew_drivers] {
    set inst [$block findInst $name]
    set bigger [next_size $inst]
    if {$bigger eq ""} {
      puts "eco: no larger cell for $name ([[$inst getMaster] getName]), which drives $pin"
      continue
    }
    puts "eco: $name from [[$inst getMaster] getName] to $bigger, for the slew or load at $pin"
    replace_cell $name $bigger
    incr sized
  }
  puts "eco: $sized drivers sized up for slew or load; left over a limit: [dict size [slew_drivers]] drivers"
}

# Tune the clock tree on the extracted wires, where the level asks, or trim it
if {$stage eq "eco" && [info procs tune_clock_tree] ne ""} {
  tune_clock_tree
}
if {$stage eq "trim"} {
  if {[info procs trim_clock_tree] eq ""} {
    error "trim: the level's ECO script has no trim_clock_tree"
  }
  trim_clock_tree
}

# Repair setup and hold, and slew and capacitance where the level asks
# Nets that the edits make or split have no extracted wires, so the repair sees them without wire load
# until the next extraction. Sizing keeps every net as extracted, and hold buffers make short nets only.
if {$stage eq "eco" && $eco_design_repair} {
  repair_design {*}$design_repair_args
}
repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_args
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_connect

# Legalize, route again what changed, and route in detail
route_changes $stage
write_db $::env(BUILD_DIR)/$stage.odb
