# Take the best of a level's global-route sessions
#
# Usage: tclsh flow/common/pick_session.tcl BUILD_DIR SESSIONS
# Each session wrote grt_sessionN.slack (setup and hold slack, then the setup and hold floors, in ns) with its
# database and reports. The session with the best setup slack, and of equal ones the better hold, becomes
# grt.odb with its reports. Below either floor it is written as grt_unfinished.odb and the pick fails.

lassign $argv dir sessions
if {$dir eq "" || ![string is integer -strict $sessions] || $sessions < 1} {
  puts stderr "usage: tclsh flow/common/pick_session.tcl BUILD_DIR SESSIONS"
  exit 2
}

set best ""
for {set session 1} {$session <= $sessions} {incr session} {
  set path $dir/grt_session$session.slack
  if {![file exists $path]} {
    puts stderr "pick_session: $path is missing"
    exit 1
  }
  set file [open $path]
  set fields [string trim [read $file]]
  close $file
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 0]] || ![string is double -strict [lindex $fields 1]]} {
    puts stderr "pick_session: $path does not hold four numbers: $fields"
    exit 1
  }
  lassign $fields setup hold setup_floor hold_floor
  puts [format "pick_session: session %d setup %.3f ns, hold %.3f ns" $session $setup $hold]
  if {$best eq "" || $setup > $best_setup || ($setup == $best_setup && $hold > $best_hold)} {
    set best $session
    set best_setup $setup
    set best_hold $hold
  }
}

set from $dir/grt_session$best
foreach {source target} [list $from.odb $dir/grt.odb ${from}_timing.rpt $dir/grt_timing.rpt \
    ${from}_antennas.rpt $dir/grt_antennas.rpt] {
  if {![file exists $source]} {
    puts stderr "pick_session: $source is missing"
    exit 1
  }
}
file copy -force ${from}_timing.rpt $dir/grt_timing.rpt
file copy -force ${from}_antennas.rpt $dir/grt_antennas.rpt
if {$best_setup < $setup_floor || $best_hold < $hold_floor} {
  file copy -force $from.odb $dir/grt_unfinished.odb
  file delete -force $dir/grt.odb
  puts stderr [format "pick_session: best session %d has setup %.3f ns, hold %.3f ns, below %.2f ns and %.2f ns: not routing in detail" \
    $best $best_setup $best_hold $setup_floor $hold_floor]
  exit 1
}
file copy -force $from.odb $dir/grt.odb
puts [format "pick_session: session %d taken, setup %.3f ns, hold %.3f ns" $best $best_setup $best_hold]
