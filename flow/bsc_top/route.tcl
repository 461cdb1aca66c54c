# Top routing settings

# Keep more of Metal2 and Metal3 for the long wires along the strips, where few cells need pin access
set layer_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.1}

# Repair three times, with margin on slew and capacitance, and route every net afresh before each round
# Nets that global routing takes round an SRAM row come out far longer than placement estimated them, and
# rerouting after a repair lengthens some of them again. The top routes in three sessions (see
# flow/bsc_top.mk), each of which routes afresh and repairs once.
set design_repair_args {-slew_margin 20 -cap_margin 20}

# Repair setup on global routes to 0.3 ns above zero
# The repair after routing may only size cells, since a buffer that it puts into a long net is timed there
# without extracted wires. On the first layout with the designed clock tree, the host read path into
# u_core_regs.ack_rdata went from +0.02 ns on global routes to -0.43 ns on the routed wires with the fill,
# through gates of drive 1 on 0.09 pF nets, and sizing alone left it at +0.03 ns.
set setup_margin 0.3

# Leave hold to the repair after routing
# Hold repair on global routes reroutes the changed nets after every buffer, in one thread, and stalled
# for over ten minutes on a few endpoints; on placement estimates inside the incremental route it crashed
# (SIGSEGV in GlobalRouter::addDirtyNet). The clock tree stage repairs hold on placement estimates, and the
# repair after routing on the extracted wires.
set grt_hold_repair 0
set hold_floor -1.0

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


# Leave the antenna diodes to detailed routing
# At global route the diodes' reroutes came after the last repair and stretched a host read net in core_regs
# to 0.32 pF, which cost 1 ns. The detailed-route stage repairs antennas on its own wires.
set grt_antenna_iterations 0

# Route in detail from a setup slack down to -0.5 ns
# The remaining misses at global route lie on engine paths whose wires run round the element SRAM row; they
# are left to the extracted timing and the fixes after routing, and the figure is recorded with the run.
set slack_floor -0.5

# Repair antennas and markers in up to six rounds of detailed routing
# With the north element SRAMs 130 um apart, the antenna violations left after each round fell from 134 to 18,
# 7, 2 and 1, one round more than four allow. Global routing reads the same name but repairs once a session.
set repair_rounds 6

# Protect every net within 5% of the antenna rule
# A stricter copy of the kit's antenna deck measured a host read net at 200.2 where OpenROAD's checker gave 199.5.
set antenna_margin 5
