# Flat timing of bsc_top

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
file mkdir $out
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

set label "flat timing"
source scripts/flat_read.tcl

# Collect the worst slack at each endpoint with its startpoint (options given later win)
proc endpoint_slacks {side args} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -endpoint_path_count 1 -group_path_count 1000000 {*}$args] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $found
}

proc worst {slacks} {
  set worst ""
  dict for {endpoint value} $slacks {
    set slack [lindex $value 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {slack} {
  if {$slack eq ""} {
    return "-"
  }
  return [format %.3f $slack]
}

proc names {objects} {
  return [lmap object $objects { get_full_name $object }]
}

# Add a row to the summary and judge both sides
set rows [list [format "%-34s %6s %9s %6s %9s" group paths setup paths hold]]
proc row {name setup_count setup hold_count hold} {
  set line [format "%-34s %6s %9s %6s %9s" $name $setup_count [show $setup] $hold_count [show $hold]]
  lappend ::rows $line
  puts $line
}

proc judge {name setup hold {indent ""} {context ""}} {
  row "$indent$name" [dict size $setup] [worst $setup] [dict size $hold] [worst $hold]
  foreach side {setup hold} {
    set slack [worst [set $side]]
    if {$slack ne "" && $slack < 0} {
      fail "$context$name: $side slack [show $slack] ns"
    }
  }
}

# Time the whole design
puts "flat timing: timing the whole design"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set report $out/timing_$corner.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
sta::redirect_file_append_begin $report
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
sta::redirect_file_end
puts [lindex $rows 0]
foreach side {setup hold} delay {max min} {
  set endpoints($side) [endpoint_slacks $delay]
  set worst($side) [worst $endpoints($side)]
  set total 0.0
  set count 0
  dict for {endpoint value} $endpoints($side) {
    if {[lindex $value 0] < 0} {
      set total [expr {$total + [lindex $value 0]}]
      incr count
    }
  }
  set violations($side) [format "%d endpoints, %.3f ns in total" $count $total]
}
row "whole design" [dict size $endpoints(setup)] $worst(setup) [dict size $endpoints(hold)] $worst(hold)
foreach side {setup hold} {
  if {$worst($side) eq ""} {
    fail "whole design: no $side check"
  } elseif {$worst($side) < 0} {
    fail "whole design: $side slack [show $worst($side)] ns"
  }
}
lappend rows "  violating: setup $violations(setup), hold $violations(hold)"
puts [lindex $rows end]

# Time every clock gate enable of both levels
# A gate's clock arrives ahead of its registers' by the depth of its own tree, which its enable path loses.
set enable_setup [dict filter $endpoints(setup) key */GATE]
set enable_hold [dict filter $endpoints(hold) key */GATE]
judge "clock gate enables" $enable_setup $enable_hold "  "
if {![dict size $enable_setup]} {
  fail "no clock gate enable timed"
}

# Write one endpoint table and the worst paths of a group
proc write_group {channel name setup hold args} {
  puts $channel "== $name"
  puts $channel [format "%-60s %9s %9s  %s" endpoint setup hold startpoint]
  foreach endpoint [lsort -dictionary [dict keys [dict merge $setup $hold]]] {
    set row [list $endpoint]
    set start ""
    foreach side [list $setup $hold] {
      if {[dict exists $side $endpoint]} {
        lassign [dict get $side $endpoint] slack path_start
        lappend row [show $slack]
        if {$start eq ""} {
          set start $path_start
        }
      } else {
        lappend row -
      }
    }
    puts $channel [format "%-60s %9s %9s  %s" {*}$row $start]
  }
  puts $channel ""
  if {[dict size $setup]} {
    sta::redirect_string_begin
    report_checks {*}$args -to [get_pins [dict keys $setup]] -path_delay max -fields {slew cap fanout} -digits 3
    puts $channel [sta::redirect_string_end]
  }
  if {[dict size $hold]} {
    sta::redirect_string_begin
    report_checks {*}$args -to [get_pins [dict keys $hold]] -path_delay min -fields {slew cap fanout} -digits 3
    puts $channel [sta::redirect_string_end]
  }
}

# Keep the endpoints of a dict whose names match a pattern
proc pick {slacks pattern} {
  return [dict filter $slacks key $pattern]
}

proc drop {slacks names} {
  return [dict remove $slacks {*}$names]
}

# Time the stall paths from the stall register at the lane ports
set registers [names [all_registers -cells]]
set ready {}
foreach cell [get_cells -quiet u_lane_ports.stall_q*] {
  if {[get_full_name $cell] in $registers} {
    lappend ready $cell
  }
}
puts "flat timing: stall paths from [llength $ready] stall registers"
if {![llength $ready]} {
  fail "stall: no stall register u_lane_ports.stall_q*"
}
set stall_setup [endpoint_slacks max -from $ready]
set stall_hold [endpoint_slacks min -from $ready]
set channel [open $out/stall_$corner.rpt w]
puts $channel "Stall paths from [join [lsort [names $ready]]], $corner corner\n"
lappend rows "stall, from [llength $ready] stall registers"
puts [lindex $rows end]
judge "every endpoint" $stall_setup $stall_hold "  " "stall, "
set left_setup $stall_setup
set left_hold $stall_hold

# Time the clock gate enables in each tile
# The epoch gate takes bc_load alone and is clocked by the front gate, so stall reaches it through its
# clock and is timed at the front gate's enable.
set gate_cell sg13g2_slgcp_1
set gate_setup {}
set gate_hold {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set expected {}
  foreach gate [get_cells -quiet -filter "ref_name == $gate_cell" $name/*] {
    if {![string match *u_gate_epoch* [get_full_name $gate]]} {
      lappend expected [get_full_name $gate]/GATE
    }
  }
  set setup [pick $stall_setup $name/*]
  set hold [pick $stall_hold $name/*]
  judge "$name clock gates" $setup $hold "    " "stall, "
  if {![llength $expected]} {
    fail "stall: no clock gate ($gate_cell) in $name"
  }
  foreach pin $expected {
    if {![dict exists $setup $pin]} {
      fail "stall: no path from the stall register to $pin"
    }
  }
  set gate_setup [dict merge $gate_setup $setup]
  set gate_hold [dict merge $gate_hold $hold]
}
write_group $channel "tile clock gates" $gate_setup $gate_hold -from $ready
set left_setup [drop $left_setup [dict keys $gate_setup]]
set left_hold [drop $left_hold [dict keys $gate_hold]]

# Time the feeder registers and their clock gates
# The top netlist is flat, so each feeder is known by the prefix of its cells.
set feeder_setup {}
set feeder_hold {}
set feeders {}
foreach cell [names [get_cells -quiet u_feeder*]] {
  if {[regexp {^(u_feeder[0-9]+)\.} $cell -> feeder]} {
    lappend feeders $feeder
  }
}
set feeders [lsort -unique $feeders]
foreach feeder $feeders {
  set setup [pick $stall_setup $feeder.*]
  set hold [pick $stall_hold $feeder.*]
  judge "$feeder" $setup $hold "    " "stall, "
  if {![dict size $setup]} {
    fail "stall: no path from the stall register into $feeder"
  }
  set feeder_setup [dict merge $feeder_setup $setup]
  set feeder_hold [dict merge $feeder_hold $hold]
}
if {![dict size $feeder_setup]} {
  fail "stall: no feeder u_feeder* in bsc_top"
}
write_group $channel "feeders" $feeder_setup $feeder_hold -from $ready
set left_setup [drop $left_setup [dict keys $feeder_setup]]
set left_hold [drop $left_hold [dict keys $feeder_hold]]

# Time the memory enables of the element SRAMs
set enables [lsort [names [get_pins -quiet u_elem*.u_mem/A_MEN]]]
set setup [dict filter $stall_setup script {endpoint value} { expr {$endpoint in $enables} }]
set hold [dict filter $stall_hold script {endpoint value} { expr {$endpoint in $enables} }]
judge "element SRAM A_MEN" $setup $hold "    " "stall, "
if {![llength $enables]} {
  fail "stall: no element SRAM pin u_elem*.u_mem/A_MEN"
}
foreach pin $enables {
  if {![dict exists $setup $pin]} {
    fail "stall: no path from the stall register to $pin"
  }
}
write_group $channel "element SRAM A_MEN" $setup $hold -from $ready
set left_setup [drop $left_setup [dict keys $setup]]
set left_hold [drop $left_hold [dict keys $hold]]

# Time the other clock gates of the top
set top_gates [lmap gate [names [get_cells -quiet -filter "ref_name == $gate_cell" *]] { string cat $gate /GATE }]
set setup [dict filter $left_setup script {endpoint value} { expr {$endpoint in $top_gates} }]
set hold [dict filter $left_hold script {endpoint value} { expr {$endpoint in $top_gates} }]
judge "other top clock gates" $setup $hold "    " "stall, "
if {![dict size $setup]} {
  fail "stall: no path from the stall register to a clock gate of the top outside the feeders"
}
write_group $channel "other top clock gates" $setup $hold -from $ready
set left_setup [drop $left_setup [dict keys $setup]]
set left_hold [drop $left_hold [dict keys $hold]]

# Time the remaining loads of stall
judge "other endpoints" $left_setup $left_hold "    " "stall, "
write_group $channel "other endpoints" $left_setup $left_hold -from $ready
close $channel

# Time the epoch broadcast into each tile
puts "flat timing: epoch broadcast paths"
set channel [open $out/epoch_$corner.rpt w]
puts $channel "Epoch broadcast paths through the bc_* pins of each tile, $corner corner\n"
lappend rows "epoch broadcast, through the bc_* pins"
puts [lindex $rows end]
foreach tile $tiles {
  set name [get_full_name $tile]
  set pins [get_pins -quiet $name/bc_*]
  if {![llength $pins]} {
    fail "epoch: no pin $name/bc_*"
    continue
  }
  set setup [pick [endpoint_slacks max -through $pins] $name/*]
  set hold [pick [endpoint_slacks min -through $pins] $name/*]
  judge "$name" $setup $hold "    " "epoch, "

  # Check that every register behind the epoch gate, and the gate itself, is reached
  set gate [get_cells -quiet $name/u_gate_epoch.u_cell]
  if {![llength $gate]} {
    fail "epoch: no epoch gate $name/u_gate_epoch.u_cell"
    continue
  }
  set expected [list [get_full_name $gate]]
  foreach pin [get_fanout -from [get_pins $name/u_gate_epoch.u_cell/GCLK] -flat -endpoints_only] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {$instance in $registers} {
      lappend expected $instance
    }
  }
  set reached {}
  dict for {endpoint value} $setup {
    lappend reached [file dirname $endpoint]
  }
  set unreached {}
  foreach instance $expected {
    if {$instance ni $reached} {
      lappend unreached $instance
    }
  }
  set starts {}
  dict for {endpoint value} $setup {
    dict incr starts [lindex [split [lindex $value 1] .] 0]
  }
  puts $channel "$name: [llength $expected] epoch registers and gate, [dict size $setup] endpoints reached, startpoints by unit: $starts"
  if {[llength $expected] < 2} {
    fail "epoch: no register behind the epoch gate of $name"
  }
  if {[llength $unreached]} {
    fail "epoch: [llength $unreached] epoch registers of $name have no path from the bc_* pins, e.g. [lrange $unreached 0 2]"
  }
  write_group $channel $name $setup $hold -through $pins
}
close $channel

# Write the summary
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [open $out/timing_$corner.summary w]
puts $summary "Flat timing of bsc_top, $corner corner ($::env(TOP_NETLIST), tiles from $::env(TILE_NETLIST))"
puts $summary "parasitics: $::env(TOP_SPEF), tiles $::env(TILE_SPEF)"
if {$development} {
  puts $summary "development run: the top's nets have no parasitics, so the figures are not sign-off figures"
}
puts $summary "slack in ns, paths = endpoints timed (worst path to each)\n"
puts $summary [join $rows "\n"]
puts $summary ""
foreach failure $failures {
  puts $summary "FAIL: $failure"
}
puts $summary "result: $result"
close $summary
puts "flat timing: $corner corner $result, reports in $out"
if {$result ne "PASS"} {
  exit 1
}
