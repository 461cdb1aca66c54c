# Layout picture

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Show pins and supply straps, without the rails and the cell outlines
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

# Colour the register groups that the level names, and all other cells alike
set groups [expr {[info exists ::env(PICTURE_GROUPS)] ? $::env(PICTURE_GROUPS) : {}}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set colour 7
  set index 0
  foreach patterns $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set colour $index
      }
    }
    incr index
  }
  gui::highlight_inst $name $colour
}

# Render the whole die about 600 pixels wide
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 600.0}]
save_image -area $area -resolution $resolution $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
