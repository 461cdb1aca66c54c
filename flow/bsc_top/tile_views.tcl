# Tile views for the top

set_thread_count $::env(THREADS)
read_db $::env(TILE_DB)

# Write the abstract
# Every layer that the tile uses is blocked across its core, so the top never routes between the tile's
# own wires. The Metal4 obstruction is then left out of the view, because the global router takes a
# block's Metal4 obstruction as blocking Metal5 above it too, where the top's signals must cross the tile.
# The top's floorplan puts the Metal4 blockage back as an obstruction of its own.
if {$::env(VIEW) eq "abstract"} {
  set full $::env(OUT).full
  write_abstract_lef -bloat_occupied_layers $full
  set in [open $full]
  set out [open $::env(OUT) w]
  set obstructions 0
  set skip 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
      set obstructions 0
      set skip 0
    }
    if {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "Metal4"}]
    }
    if {!$skip} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $full
  puts "Tile views: abstract written to $::env(OUT), without its Metal4 obstruction"
  exit
}

# Read one corner only
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
switch $::env(VIEW) {
  slow - registers { read_liberty $::env(SLOW_LIB) }
  fast { read_liberty $::env(FAST_LIB) }
  typ  { read_liberty $::env(TYP_LIB) }
  default { error "tile_views: unknown view $::env(VIEW)" }
}

# Read the extracted wires of this corner
read_spef $::env(TILE_SPEF)

# Read the tile's constraints against its built tree, without its port drivers
# The arcs then carry the tile's own clock insertion delay, as the top's tree expects. write_timing_model
# counts the clock port's driving cell into every arc, which the top's own drivers would count again, so
# set_driving_cell is made a no-op while the tile's SDC is read.
set ::clock_tree_built 1
rename set_driving_cell tile_views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename tile_views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Count the tile's registers of clk, as the top's clock tuning weighs the tiles into the register mean
if {$::env(VIEW) eq "registers"} {
  set count [dict size [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]
  set file [open $::env(OUT) w]
  puts $file $count
  close $file
  puts "Tile views: $count registers of clk written to $::env(OUT)"
  exit
}

# Write the model
write_timing_model -library_name bsc_tile_$::env(VIEW) -cell_name bsc_tile $::env(OUT)
puts "Tile views: $::env(VIEW) timing model written to $::env(OUT)"
