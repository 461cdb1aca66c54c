# Clock tree picture

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Show the blocks' outlines and the clock nets alone
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Colour each clock net by the kind of cell that drives it
# 0 trunk and branch buffers, 1 cluster buffers of a strip or a tile's root, 2 clock gates and the trees below
# them, 3 delay cells, 4 the tree builder's buffers
proc picture_group {driver} {
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  if {[string match *_delay* $name]} {
    return 3
  } elseif {[string match u_clk_* $name]} {
    return 0
  } elseif {[string match ctb_clk_* $name]} {
    return 1
  } elseif {[string match clkbuf_* $name]} {
    return 4
  }
  return 2
}

# Walk the clock network from the clock ports
set nets {}
foreach port {clk hclk} {
  set net [$block findNet $port]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
set seen {}
set count 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  gui::highlight_net [$net getName] [expr {$driver eq "NULL" ? 0 : [picture_group [$driver getInst]]}]
  incr count
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "clock picture: $count clock nets"

# Render the whole die about 900 pixels wide
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 900.0}]
save_image -area $area -resolution $resolution $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
