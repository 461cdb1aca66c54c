# Hand-off views of one level

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb

# Write the abstract with every used layer blocked over the core
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  puts "views: abstract written to $::env(OUT)"
  exit
}

# Read one corner only
# With several corners loaded, write_timing_model gives every view the slow clock-to-output.
switch $::env(VIEW) {
  slow { set libs [concat $::env(SLOW_LIB) $::env(EXTRA_SLOW_LIBS)] }
  fast { set libs [concat $::env(FAST_LIB) $::env(EXTRA_FAST_LIBS)] }
  typ  { set libs [concat $::env(TYP_LIB) $::env(EXTRA_TYP_LIBS)] }
  default { error "views: unknown view $::env(VIEW)" }
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $::env(BUILD_DIR)/final.spef

# Read the functional constraints against the built tree, without port drivers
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
write_timing_model -library_name $::env(TOP)_$::env(VIEW) -cell_name $::env(TOP) $::env(OUT)
puts "views: $::env(VIEW) timing model written to $::env(OUT)"
