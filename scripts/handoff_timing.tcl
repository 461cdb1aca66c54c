# Hand-off timing read-back

proc fail {message} {
  puts "$::label: FAIL: $message"
  exit 1
}

set label "handoff timing $::env(LABEL)"
sta::set_thread_count $::env(THREADS)
set ports_file [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : ""}]
file delete $::env(RESULT)
if {$ports_file ne ""} {
  file delete $ports_file
}

# Check the inputs
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Read the views
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Count recovery, removal and clock gating checks
# The sign-off run counts them among setup and hold, so the read-back does too.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Find loaded nets without parasitics
# A driver without a load (an unread input, a dummy clock load) has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  fail "cannot read report_parasitic_annotation: $annotation"
}
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "part"}]
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports -quiet $driver]
  }
  if {$pin eq ""} {
    fail "cannot find the driver $driver of report_parasitic_annotation"
  }
  if {[llength [get_fanout -from $pin -flat -pin_levels 1]] < 2} continue
  lappend missing "$driver ($section)"
}
puts "$label: [llength $missing] loaded nets without all their parasitics"
if {[llength $missing]} {
  fail "[llength $missing] loaded nets lack parasitics in $::env(SPEF), e.g. [lrange $missing 0 4]"
}

# Write the worst slacks
set result [open $::env(RESULT).part w]
foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $name slack: '$slack'"
  }
  puts "$label: worst $name slack [format %.6f $slack] ns"
  puts $result "$name [format %.6f $slack]"
}
close $result
file rename -force $::env(RESULT).part $::env(RESULT)

# Keep the worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $::env(RESULT).rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 >> $::env(RESULT).rpt

# Write the slacks at each port
if {$ports_file ne ""} {
  source [file join [file dirname [info script]] handoff_ports.tcl]
  set timed [write_port_slacks $ports_file]
  puts "$label: slacks of $timed timed ports written to $ports_file"
}
