# Hand-off views of one level

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb

# Write the abstract with every used layer blocked over the block
# The tile's view keeps its Metal4 obstruction, unlike the copy that the top's own flow reads
# (flow/bsc_top/tile_views.tcl).
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  puts "views: abstract written to $::env(OUT)"
  exit
}

# Read one corner only: its libraries and its extracted wires
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
if {$::env(VIEW) ni {slow typ fast}} {
  error "views: unknown view $::env(VIEW)"
}
foreach file [concat $::env(LIBERTY) $::env(SPEF) $::env(MODE_SDC)] {
  if {![file readable $file]} {
    error "views: $file is missing"
  }
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_spef $::env(SPEF)

# Read the mode's constraints against the built tree, without port drivers
# write_timing_model counts the clock port's driving cell into every arc, which the next level's own
# drivers would count again.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(MODE_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the model
# write_timing_model leaves the SDC's derates out of every arc, which the next level's derates then scale. It
# takes the arrivals as the timer last found them: a read_spef after the SDC, with no timing in between, gives
# clock-to-output arcs 0.09 ns short at the slow corner.
write_timing_model -library_name $::env(TOP)_$::env(VIEW) -cell_name $::env(TOP) $::env(OUT)
puts "views: $::env(VIEW) timing model written to $::env(OUT) from $::env(SPEF)"
