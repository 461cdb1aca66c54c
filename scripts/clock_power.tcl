# Clock power from a sign-off run

# Take the views, parasitics and activity that the sign-off run's power check read
namespace eval ::so {}
set folder $::env(SIGNOFF_POWER)
set file [open $folder/power.tcl]
set text [read $file]
close $file
foreach name {libs odb spef annotate} {
  if {![regexp "set ::so::$name (\[^\n\]+)\n" $text -> value]} {
    puts "clock power: no $name in $folder/power.tcl"
    exit 1
  }
  eval [list set ::so::$name] $value
}

# Read the layout as the power check does
# The run may have removed its copy of the database: LEVEL_ODB names the one that it read.
foreach lib $::so::libs {
  read_liberty $lib
}
read_db [expr {[file exists $::so::odb] ? $::so::odb : $::env(LEVEL_ODB)}]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $folder
source ports.sdc
source $::so::annotate

# Find the clock network: every buffer, delay cell, inverter and clock gate between a clock port and the
# registers, the SRAMs and the tiles
set block [ord::get_db_block]
set network {}
set nets {}
foreach port {clk hclk} {
  set net [$block findNet $port]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set key [string map {\\ {}} [$inst getName]]
    if {[dict exists $network $key]} continue
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} continue
    if {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    dict set network $key $master
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Sum the clock network's power and the whole level's
set scene [sta::cmd_scene]
set clock {0.0 0.0 0.0 0.0}
set whole {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  set whole [lmap a $whole b $power { expr {$a + $b} }]
  if {[dict exists $network [string map {\\ {}} [get_full_name $inst]]]} {
    set clock [lmap a $clock b $power { expr {$a + $b} }]
  }
}
puts [format "clock power: %d cells in the clock network, internal %.4f, switching %.4f, leakage %.6f, total %.4f mW" \
  [dict size $network] {*}[lmap value $clock { expr {$value * 1e3} }]]
puts [format "clock power: whole level, internal %.4f, switching %.4f, leakage %.6f, total %.4f mW" \
  {*}[lmap value $whole { expr {$value * 1e3} }]]
puts [format "clock power: clock network %.1f%% of the level" [expr {100.0 * [lindex $clock 3] / [lindex $whole 3]}]]
