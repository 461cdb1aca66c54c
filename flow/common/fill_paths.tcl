# Wires that the fill keeps back from

# Read the level with its stock fill grounded
set from $::env(BUILD_DIR)/$::env(FILL_FROM)
read_db $from.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
source flow/common/fill_db.tcl
add_fill ${from}_fill_stock.tsv
ground_fill

# Extract and time the flow constraints against the tree
source flow/common/extract.tcl
write_extracted ${from}_fill_stock.spef
read_extracted ${from}_fill_stock.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "fill paths: timing with the stock fill"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -fields {cap} -digits 3 \
  > ${from}_fill_stock_timing.rpt

# Collect the clock tree's nets
set block [ord::get_db_block]
set held [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set held [$net getName] clock
  }
}
set clock_nets [dict size $held]

# Collect the nets of every path that the stock fill leaves within the clear margin
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(FILL_CLEAR_SLACK)]
set ends 0
foreach path $paths {
  incr ends
  foreach point [get_property $path points] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $held [$net getName]]} continue
    dict set held [$net getName] path
  }
}
puts [format "fill paths: %d clock nets and %d nets of %d endpoints under %.3f ns of setup slack at the slow corner" \
  $clock_nets [expr {[dict size $held] - $clock_nets}] $ends $::env(FILL_CLEAR_SLACK)]

# Collect the nets of the worst path through each port, for a level whose fill the level above keeps off
if {$::env(FILL_PORT_PATHS) eq "1"} {
  set before [dict size $held]
  set ports 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths -path_delay max -corner slow $side $port -group_path_count 1] {
      incr ports
      foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $held [$net getName]]} continue
        dict set held [$net getName] port
      }
    }
  }
  puts "fill paths: [expr {[dict size $held] - $before}] more nets on the worst paths of $ports ports"
}

# Write the nets
set file [open ${from}_fill_held_nets.txt w]
dict for {name kind} $held {
  puts $file "$kind $name"
}
close $file
