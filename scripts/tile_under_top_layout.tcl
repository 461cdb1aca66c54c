# Tile database with grounded context metal

set out $::env(TILE_UNDER_TOP_OUT)
read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the rectangles of one file as wiring of a ground net
# OpenRCX takes special power and ground wiring as grounded context and leaves out fill shapes and special
# signal nets, so every shape goes in as a wire of a special ground net.
proc add_ground {block tech name path} {
  set text [open $path]
  set lines [split [string trim [read $text]] \n]
  close $text
  lassign [lindex $lines 0] word x1 y1 x2 y2
  set die [$block getDieArea]
  if {$word ne "outline" || [list $x1 $y1 $x2 $y2] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    error "$path: outline '[lindex $lines 0]' is not the die area of [$block getName]"
  }
  if {[$block findNet $name] ne "NULL"} {
    error "[$block getName] already holds a net $name"
  }
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach line [lrange $lines 1 end] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [llength $line] != 5} {
      error "$path: cannot read '$line'"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  puts "$name: $count rectangles from $path"
}

# Write the tile with its own fill, then with the top's metal too
add_ground $block $tech tile_fill $out/fill.rects
write_db $out/fill.odb
add_ground $block $tech top_metal $out/over.rects
write_db $out/over.odb
