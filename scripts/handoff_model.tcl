# Time a level's hand-off timing model at its ports, as an integrator would, in a clean OpenSTA session

proc fail {message} {
  puts "$::label: FAIL: $message"
  exit 1
}

set label "handoff model $::env(LABEL)"
sta::set_thread_count $::env(THREADS)
file delete $::env(PORTS)
foreach file [concat $::env(LIBERTY) $::env(MODEL) $::env(NETLIST) $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set top $::env(TOP)
set work [file dirname $::env(PORTS)]

# Write a wrapper with the ports of the level's netlist around one instance of the model
# The netlist's module header lists the ports, one a line, and their declarations follow it.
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
set wrapper $work/[file rootname [file tail $::env(PORTS)]]_wrapper.v
set out [open $wrapper w]
puts $out "module ${top}_model_wrapper ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $top u_model ([join $connections {, }]);"
puts $out "endmodule"
close $out

# Read the model and the constraints, leaving out the SDC's design name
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

# Worst slack of the paths through each port
proc port_slack {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  return [format %.6f $worst]
}

set ports [open $::env(PORTS).part w]
set timed 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set setup [port_slack $port $direction max]
  set hold [port_slack $port $direction min]
  puts $ports "[get_full_name $port] $direction $setup $hold"
  if {$setup ne "-"} {
    incr timed
  }
}
close $ports
if {$timed == 0} {
  fail "no port of the model has a timed path"
}
file rename -force $::env(PORTS).part $::env(PORTS)
puts "$label: slacks of $timed timed ports written to $::env(PORTS)"
