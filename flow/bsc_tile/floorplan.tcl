# Tile outline

# Size the core from the synthesized cell area
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(ASPECT_RATIO)
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the core in whole rows and sites, at the aspect ratio and the utilization
set site_width 0.48
set row_height 3.78
set core_area [expr {$cell_area / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# Leave about 7.5 um around the core for the pins, keeping the core on the track grid
# The side margins take up what the whole rows leave of the aspect ratio.
set margin_y [expr {18 * 0.42}]
set die_height [expr {$core_height + 2 * $margin_y}]
set margin_x [expr {round(($aspect * $die_height - $core_width) / 2 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
if {$margin_x < 4.0} {
  error "core of $core_width x $core_height um leaves no side margin at aspect $aspect"
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Add no tap cells, which the kit does not need, and cut no rows, since the tile has no macro or blockage

# Record the starting figures for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block floorplan_utilization_pct [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "Floorplan: cell area %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%, aspect %.3f" \
  $cell_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {$die_width / $die_height}]]
