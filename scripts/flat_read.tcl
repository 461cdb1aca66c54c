# Flat read of bsc_top with its tiles

# The caller sets corner, out, development, label and a proc fail.
sta::set_thread_count $::env(THREADS)
puts "$label: $corner corner"

# Check the inputs
set top_spef $::env(TOP_SPEF)
foreach file [list {*}$::env(LIBERTY) $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
if {$top_spef eq "" && !$development} {
  error "no parasitics for the top; only a development run (FLAT_DEV=1) goes without them"
}
if {$top_spef ne "" && ![file readable $top_spef]} {
  error "$top_spef is missing"
}

# Read the cells and both levels
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bsc_top
set tiles [get_cells -quiet -filter "ref_name == bsc_tile" *]
puts "$label: [llength $tiles] tiles in $::env(TOP_NETLIST)"
if {![llength $tiles]} {
  error "no bsc_tile instance in bsc_top"
}

# Read the top's parasitics ahead of the tiles'. A read_spef of the top after the tiles replaces the whole
# network of every net that crosses a tile pin, which drops the part inside the tile.
if {$top_spef ne ""} {
  puts "$label: reading $top_spef"
  read_spef $top_spef
} else {
  puts "$label: development run, the top's nets have no parasitics"
}
foreach tile $tiles {
  set name [get_full_name $tile]
  puts "$label: reading $::env(TILE_SPEF) into $name"
  read_spef -path $name $::env(TILE_SPEF)
}

# Check the annotation of every net with a load
# Without the top's parasitics only the nets inside the tiles are held to it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports -quiet $driver]
  }
  if {$pin eq "" || [llength [get_fanout -from $pin -flat -pin_levels 1]] < 2} continue
  if {$development && ![string match u_tile* $driver]} continue
  if {$section eq "none"} {
    lappend missing $driver
  } elseif {$section eq "partial" && !$development} {
    lappend partial $driver
  }
}
set annotation_report [open $out/annotation_$corner.rpt w]
puts $annotation_report $annotation
close $annotation_report
puts "$label: [llength $missing] loaded nets without parasitics, [llength $partial] with part of them"
if {[llength $missing]} {
  fail "[llength $missing] loaded nets have no parasitics, e.g. [lrange $missing 0 4]"
}
if {[llength $partial]} {
  fail "[llength $partial] nets have parasitics on part of their loads, e.g. [lrange $partial 0 4]"
}

# Read the functional constraints against the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Derate cells and nets by 5%, as the SDC does, so that the checks keep them if the SDC changes
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
