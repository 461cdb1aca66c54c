# Top outline, tiles and SRAMs

# Look up the blocks
set tile_master [[ord::get_db] findMaster bsc_tile]
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
foreach master [list $tile_master $sram_master] {
  if {$master eq "NULL"} {
    error "floorplan: a tile or SRAM view is missing from EXTRA_LEFS"
  }
}
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Outline
# The die is built up from the blocks and the strips of top-level logic between them, north up:
#
#   height = 3 SRAM rows + 2 tile rows + channel + 2 feeder strips + engine strip + 2 margins
#   width  = west strip + wider of (2 tiles, 2 SRAMs) + channel + east strip + 2 margins
#
# The tile pair and the SRAM pairs are centred on one axis, each pair split by the channel. With tiles of
# 499.20 x 332.64 um the SRAM rows (2 x 784.48 um) set the width, and 285 um beside each tile row is left
# for logic: the west pocket takes core_regs, ahb_slave and the broadcast register at the mouth of the
# channel, the east pocket the lane ports. The strips are sized from the first synthesis (163,000 um2 of
# cells, 2,200 flip-flops) at about 50% utilization of the rows left after the 10 um halos, and for the
# wires that run along them.
#
#   strip        holds                                              size
#   west         handover_ctrl at the north, modem and bus pins     150 um
#   east         lane pins                                           40 um
#   engine       pointing_engine, beam SRAM capture registers       200 um
#   feeder (2)   two feeders, lane 0 or 3, host write data     130 north, 50 south
#   channel      broadcast, stall and clock wires, repeaters          50 um
#
# About 290 nets join the engine strip to the west pocket across the north SRAM row, and over an SRAM they
# have no vertical layer. The west strip is their way round: at 60 um global routing overflowed there.
# At 100 um the placer put half of the pointing engine south of the row, next to the west pocket, and
# its own nets then ran round the row. At 200 um it keeps four fifths of the engine in the strip.
#
# The north feeder strip also carries the host's write and read data of both north element SRAMs and
# tile 0's lane words along its length. Global routing overflowed along tile 0's north edge at 50 um and
# still left 18 gcells one track over at 100 um.
#
# This gives a die of about 1829 x 1474 um. The margins keep the pins off the core, and the core starts on
# the site and row grid.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set west_strip 150.0
set east_strip 40.0
set channel 50.0
set feeder_strip 50.0
set north_feeder_strip 130.0
set engine_strip 200.0

set array_width [expr {2 * max($tile_width, $sram_width) + $channel}]
set core_width [expr {$west_strip + $array_width + $east_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {3 * $sram_height + 2 * $tile_height + $channel + $feeder_strip + $north_feeder_strip + $engine_strip}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, tile %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height $tile_width $tile_height]

# Fix a block at a lower-left corner, snapped to the site grid across and the manufacturing grid up
proc place_block {pattern master x y orient} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $master && [regexp "^${pattern}$" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "place_block: [llength $matches] instances of [$master getName] match $pattern"
  }
  set inst [lindex $matches 0]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {round($x / 0.48) * 0.48}]] [ord::microns_to_dbu [expr {round($y / 0.005) * 0.005}]]
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-16s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

# Place the tiles, the south row mirrored so that every tile's south edge faces the channel
set axis [expr {$margin_x + $west_strip + $array_width / 2}]
set west_column [expr {$axis - $channel / 2 - $tile_width}]
set east_column [expr {$axis + $channel / 2}]
set south_row [expr {$margin_y + $sram_height + $feeder_strip}]
set north_row [expr {$south_row + $tile_height + $channel}]
place_block u_tile0 $tile_master $west_column $north_row R0
place_block u_tile1 $tile_master $east_column $north_row R0
place_block u_tile2 $tile_master $east_column $south_row MX
place_block u_tile3 $tile_master $west_column $south_row MX

# Place the element SRAMs over and under their tiles, pins towards the tiles
# The two north rows move apart until the east SRAMs reach the core's east edge, which widens the channel
# between the north element SRAMs from 50 to about 130 um and narrows the west strip beside them to about
# 110 um. Every net between the engine strip and the rest of the core crosses that row through the channel
# or round the west end. With three gaps of 150, 50 and 40 um, fresh global routes filled the channel and the
# east end to 77 to 97% and took the last nets round the west end, up to 1.7 mm for 0.3 mm placed. The east
# SRAMs' origin is rounded down to the site grid, since rounded to the nearest site they stood 0.16 um
# outside the core. The south row keeps the 50 um gap, where the clock enters.
set sram_west [expr {$axis - $channel / 2 - $sram_width}]
set sram_east [expr {$axis + $channel / 2}]
set east_edge [expr {floor(($margin_x + $core_width - $sram_width) / $site_width) * $site_width}]
set north_spread [expr {$east_edge - $sram_east}]
set elem_north [expr {$north_row + $tile_height + $north_feeder_strip}]
place_block {u_elem0[./]u_mem} $sram_master [expr {$sram_west - $north_spread}] $elem_north R0
place_block {u_elem1[./]u_mem} $sram_master [expr {$sram_east + $north_spread}] $elem_north R0
place_block {u_elem2[./]u_mem} $sram_master $sram_east $margin_y MX
place_block {u_elem3[./]u_mem} $sram_master $sram_west $margin_y MX

# Put the beam SRAMs against the north core edge, over the north element SRAMs, pins towards the engine strip
set beam_row [expr {$margin_y + $core_height - $sram_height}]
place_block {u_beam_a[./]u_mem} $sram_master [expr {$sram_west - $north_spread}] $beam_row R0
place_block {u_beam_b[./]u_mem} $sram_master [expr {$sram_east + $north_spread}] $beam_row R0

# Block Metal1 to Metal4 for signals wherever the tile view leaves them open
# The view obstructs the tile's core on Metal1 to Metal3 and nothing on Metal4, so the top blocks Metal4
# over the whole tile and the lower layers over the side margins, keeping 0.3 um from the pins there.
# The obstructions spare the supply nets, whose vias reach the tile's Metal4 straps.
# The Metal4 obstruction reaches out to the global router's gcell edges below and above the tile (7.2 um,
# 15 Metal2 tracks, from the die's origin). Where it started on the tile's edge, the global router still
# counted Metal4 tracks in the gcell row that straddles the edge. The few tenths of a micron outside the
# tile lie in its halo, where no cell stands.
set tech [ord::get_db_tech]
set gcell [ord::microns_to_dbu 7.2]
proc block_signals {layer x1 y1 x2 y2} {
  set obstruction [odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2]
  $obstruction setExceptPGNetsObstruction
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  set box [$inst getBBox]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    set layer [$tech findLayer $layer_name]
    set xs {}
    foreach obstruction [$tile_master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend xs [$obstruction xMin] [$obstruction xMax]
      }
    }
    if {[llength $xs] == 0} {
      set bottom [expr {int(floor(double([$box yMin]) / $gcell)) * $gcell}]
      set top [expr {int(ceil(double([$box yMax]) / $gcell)) * $gcell}]
      block_signals $layer [$box xMin] $bottom [$box xMax] $top
      continue
    }
    set gap [ord::microns_to_dbu 0.3]
    set low [expr {[tcl::mathfunc::min {*}$xs] - $gap}]
    set high [expr {[tcl::mathfunc::max {*}$xs] + $gap}]
    if {$low > 0} {
      block_signals $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $low}] [$box yMax]
    }
    if {$high < [$tile_master getWidth]} {
      block_signals $layer [expr {[$box xMin] + $high}] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Block Metal5 for signals along each tile's north and south edges, over the gcell row that holds the pins
# and the next row inward
# The tile's pins lie on those edges on Metal2, and the top reaches them from the channels. Over the tile the
# top has Metal5 alone, and the global router's gcells that straddle a tile edge let nets run along the edge
# on Metal5 just inside the tile and drop to a pin there: one net crossed a supply strap to reach its pin
# (three shorts), and two broadcast nets running side by side over tile 0's south edge left a short that
# four rounds of rerouting did not clear. A band 8 um deep still left a sliver of a gcell free, along which
# a net ran over tile 1 and left four markers on Metal4 at its north edge, so the band ends on a gcell edge.
# A band over the pin row alone still let the global router run a net on Metal5 in the row next to it and
# join it to a pin below across the row edge: the detailed router then climbed on Metal4 inside tile 2 and
# left 16 to 24 shorts with the tile's supply strap, in two layouts in a row. With the next row blocked too,
# a Metal5 route over a tile lies a whole blocked row away from any pin.
set metal5 [$tech findLayer Metal5]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  set box [$inst getBBox]
  set bottom [expr {int(floor(double([$box yMin]) / $gcell)) * $gcell}]
  set south [expr {$bottom + 2 * $gcell}]
  set top [expr {int(ceil(double([$box yMax]) / $gcell)) * $gcell}]
  set north [expr {$top - 2 * $gcell}]
  block_signals $metal5 [$box xMin] $bottom [$box xMax] $south
  block_signals $metal5 [$box xMin] $north [$box xMax] $top
  puts [format "Floorplan: %s Metal5 blocked for signals from %.2f to %.2f um along its south edge and from %.2f to %.2f um along its north edge" \
    [$inst getName] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $south] [ord::dbu_to_microns $north] [ord::dbu_to_microns $top]]
}

# Remove the rows under the blocks and their halos
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Record the plan for the floorplan check
foreach {name value} [list west_strip $west_strip east_strip $east_strip channel $channel \
                        feeder_strip $feeder_strip north_feeder_strip $north_feeder_strip engine_strip $engine_strip \
                        halo $halo] {
  odb::dbDoubleProperty_create $block floorplan_${name}_um $value
}
