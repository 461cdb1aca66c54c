# Hand-off timing model at the ports

proc fail {message} {
  puts "$::label: FAIL: $message"
  exit 1
}

set label "handoff model $::env(LABEL)"
sta::set_thread_count $::env(THREADS)
file delete $::env(PORTS)

# Check the inputs
foreach file [concat $::env(LIBERTY) $::env(MODEL) $::env(NETLIST) $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

set top $::env(TOP)
set work [file dirname $::env(PORTS)]

# Read the ports from the netlist
# The module header lists the ports one a line, and their declarations follow it.
set in [open $::env(NETLIST)]
set names {}
set declarations {}
set connections {}
set state outside
while {[gets $in line] >= 0} {
  if {$state eq "outside"} {
    if {[regexp "^module $top \\((.*)$" $line -> rest]} {
      set line $rest
      set state header
    } else {
      continue
    }
  }
  if {$state eq "header"} {
    foreach name [split [string map {" " "" ")" "" ";" ""} $line] ,] {
      if {$name ne ""} {
        lappend names $name
      }
    }
    if {[string first ")" $line] >= 0} {
      set state declarations
    }
    continue
  }
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  } elseif {[string trim $line] ne ""} {
    break
  }
}
close $in
if {![llength $names] || [llength $connections] != [llength $names]} {
  fail "cannot read the ports of $top in $::env(NETLIST): [llength $names] in the header, [llength $connections] declared"
}

# Write a wrapper around one instance of the model
set wrapper $work/[file rootname [file tail $::env(PORTS)]]_wrapper.v
set out [open $wrapper w]
puts $out "module ${top}_model_wrapper ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $top u_model ([join $connections {, }]);"
puts $out "endmodule"
close $out

# Read the model and the constraints without the SDC's design name
foreach library [concat $::env(LIBERTY) $::env(MODEL)] {
  read_liberty $library
}
read_verilog $wrapper
link_design ${top}_model_wrapper
set in [open $::env(SDC)]
set constraints [regsub -all -line {^current_design .*$} [read $in] {}]
close $in
set sdc $work/[file rootname [file tail $::env(PORTS)]].sdc
set out [open $sdc w]
puts $out $constraints
close $out
read_sdc $sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the slacks at each port
source [file join [file dirname [info script]] handoff_ports.tcl]
set timed [write_port_slacks $::env(PORTS)]
if {$timed == 0} {
  file delete $::env(PORTS)
  fail "no port of the model has a timed path"
}
puts "$label: slacks of $timed timed ports written to $::env(PORTS)"
