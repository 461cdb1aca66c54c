# Tile timing in functional mode on one extraction

suppress_message STA 1212
read_liberty $::env(LIBERTY)
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Constrain the built tree as the sign-off does
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# A net whose arrival the SDC asked for keeps the reduced model made then, so the sign-off reads them twice.
read_spef $::env(SPEF)

set facts [open $::env(FACTS) w]
set_cmd_units -time ns

# Count the drivers left without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read report_parasitic_annotation: $annotation"
}
puts $facts "annotation drivers unannotated $unannotated"

# Write the worst slack and the slack at every endpoint
foreach side {max min} {
  puts $facts [format "worst %s all %.6f" $side [worst_slack -$side]]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $facts [format "end %s %s:%s %.6f" $side [get_full_name [$end pin]] [string map {" " _} [$end check_role]] \
      [expr {[$end slack] * 1e9}]]
  }
}

# Write the worst slack of the paths from or to each port
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set slacks [lmap end [sta::find_timing_paths $through $port -path_delay $side -group_path_count 1] {
      expr {[$end slack] * 1e9}
    }]
    set worst [expr {[llength $slacks] ? [format %.6f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    puts $facts "port $side [get_full_name $port] $worst"
  }
}

# Write the spread of the register clock arrivals
# The arrivals are the sign-off's own, midway between early and late, from the SDC helper.
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend times [expr {[lindex $corners 1] * 1e9}]
}
if {![llength $times]} {
  error "no register has a propagated clk arrival"
}
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
puts $facts [format "clock clk registers %d" [llength $times]]
puts $facts [format "clock clk earliest %.6f" $earliest]
puts $facts [format "clock clk mean %.6f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
puts $facts [format "clock clk latest %.6f" $latest]
puts $facts [format "clock clk spread %.6f" [expr {$latest - $earliest}]]
close $facts

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 4 > [file rootname $::env(FACTS)]_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 4 > [file rootname $::env(FACTS)]_hold.rpt
puts [format "%s: setup %+.3f ns, hold %+.3f ns, clock spread %.3f ns" [file rootname [file tail $::env(FACTS)]] \
  [worst_slack -max] [worst_slack -min] [expr {$latest - $earliest}]]
