# Top routing settings

# Keep more of Metal2 and Metal3 for the long wires along the strips, where few cells need pin access
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# Put a diode beside each tile input and each gate that a tile output drives
# The tile's abstract carries no antenna values, so a net across a tile edge can break the antenna rule in the
# GDS while check_antennas passes. The diodes go in ahead of global routing and are legalized with the rest.
proc protect_block_pins {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set gap [ord::microns_to_dbu 3.0]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bsc_tile"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
        set sinks [list [list $x $y]]
      } else {
        set sinks {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend sinks [[$load getInst] getLocation]
          }
        }
      }
      foreach location $sinks {
        set name "antenna_[incr count]"
        set cell [odb::dbInst_create $block $diode $name]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
      }
    }
  }
  global_connect
  detailed_placement
  check_placement -verbose
  puts "grt: $count diodes at the tiles' pins"
}
