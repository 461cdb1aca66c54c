# Top pins

# Find a block's outline in microns
proc block_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                   [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  error "block_box: no block matches $pattern"
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
lassign [block_box u_tile0] tile0_west tile0_south tile0_east tile0_north
lassign [block_box u_tile1] tile1_west tile1_south tile1_east tile1_north
lassign [block_box u_tile2] tile2_west tile2_south tile2_east tile2_north
lassign [block_box u_tile3] tile3_west tile3_south tile3_east tile3_north
lassign [block_box {u_elem0[./]u_mem}] elem0_west elem0_south elem0_east elem0_north
lassign [block_box {u_elem2[./]u_mem}] elem2_west elem2_south elem2_east elem2_north
lassign [block_box {u_elem3[./]u_mem}] elem3_west elem3_south elem3_east elem3_north
lassign [block_box {u_beam_a[./]u_mem}] beam_a_west beam_a_south beam_a_east beam_a_north

# Modem inputs on the north edge, west of the beam SRAMs and above the handover controller
place_pin_row {modem_frame modem_qual_valid modem_qual_beam modem_qual_level[*] modem_handover_req} north \
  [expr {20.0 / $die_width}] [expr {($beam_a_west - 20.0) / $die_width}] Metal2

# AHB-Lite on the west edge, centred on the channel between the tile rows
# Outputs go south of the clock and reset, inputs north of them.
set middle [expr {($tile3_north + $tile0_south) / 2}]
place_pin_row {hrdata[*] hresp hreadyout} west \
  [expr {($middle - 160.0) / $die_height}] [expr {($middle - 10.0) / $die_height}] Metal3
place_pin_row {hclk hresetn} west [expr {($middle - 4.0) / $die_height}] [expr {($middle + 4.0) / $die_height}] Metal3
place_pin_row {hsel htrans[*] hwrite hsize[*] hready haddr[*] hwdata[*]} west \
  [expr {($middle + 10.0) / $die_height}] [expr {($middle + 250.0) / $die_height}] Metal3

# Weight lanes on the east edge, lane 0 northmost
# Lanes 0 and 3 run east along the feeder strips, lanes 1 and 2 leave their tiles' outer edges at the east end.
proc place_lane {lane low high} {
  upvar die_height die_height
  place_pin_row [list lane${lane}_data\[*\] lane${lane}_valid lane${lane}_ready] east \
    [expr {$low / $die_height}] [expr {$high / $die_height}] Metal3
}
place_lane 0 [expr {$tile0_north + 4.0}] [expr {$elem0_south - 4.0}]
place_lane 1 [expr {$tile1_north - 64.0}] [expr {$tile1_north - 6.0}]
place_lane 2 [expr {$tile2_south + 6.0}] [expr {$tile2_south + 64.0}]
place_lane 3 [expr {$elem3_north + 4.0}] [expr {$tile3_south - 4.0}]

# Clock, reset and test on the south edge, in the gap between SRAMs 3 and 2
set gap_west [expr {$elem3_east + 5.0}]
set gap_east [expr {$elem2_west - 5.0}]
set centre [expr {($elem3_east + $elem2_west) / 2}]
place_pin_row {scan_en test_mode scan_in[*]} south [expr {$gap_west / $die_width}] [expr {($centre - 4.0) / $die_width}] Metal2
place_pin_row {clk rst_n} south [expr {($centre - 2.0) / $die_width}] [expr {($centre + 2.0) / $die_width}] Metal2
place_pin_row {scan_out[*]} south [expr {($centre + 4.0) / $die_width}] [expr {$gap_east / $die_width}] Metal2

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]"
}
puts "Pins: [llength [$block getBTerms]] ports placed"
