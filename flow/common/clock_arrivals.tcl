# Register clock arrivals

# Print the earliest, mean and latest arrival of clk at the registers for each corner, under the label in arrival_label
# report_clock_skew pairs a launch at one corner with a capture at another, so it overstates the tree's own skew.
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict for {corner time} $corners {
    dict lappend arrivals $corner [expr {$time * 1e9}]
  }
}
dict for {corner times} $arrivals {
  set times [lsort -real $times]
  puts [format "%s: clk at %d registers, %s corner: earliest %.3f, mean %.3f, latest %.3f, spread %.3f ns" \
    $arrival_label [llength $times] $corner [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
