# Hand-off constraints

set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
file delete $::env(OUT) $::env(EFFECTIVE)

# Check the inputs
foreach file [concat $::env(LIBERTY) $::env(SPEF) $::env(MODE_SDC) $::env(BUILD_DIR)/final.odb] {
  if {![file readable $file]} {
    error "handoff_sdc: $file is missing"
  }
}

# Read the corner
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(SPEF)

# Hold every port reference to a register pin
# Without a tree, at_mean_arrival gives '-clock CLOCK' alone, and the budget would count from the clock's edge.
# The SDC sources the sign-off command's sdc.tcl, which defines at_mean_arrival afresh, so the check is put
# back after each source.
namespace eval ::handoff {
  variable check {::handoff::at_register $clock}
}
proc ::handoff::at_register {clock} {
  set words [::handoff::at_mean_arrival $clock]
  if {"-reference_pin" ni $words} {
    error "handoff_sdc: at_mean_arrival $clock found no register arrival ($words)"
  }
  return $words
}
proc ::handoff::watch {args} {
  if {[info procs ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne $::handoff::check} {
    catch {rename ::handoff::at_mean_arrival {}}
    rename ::at_mean_arrival ::handoff::at_mean_arrival
    proc ::at_mean_arrival {clock} $::handoff::check
  }
}
trace add execution source leave ::handoff::watch

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# Read the wires again
# The SDC asked for clock arrivals, and the sign-off run reads the wires after them too.
read_spef $::env(SPEF)

# Find the arrival at each reference pin
# These are the early and late arrivals of the clock's rising edge in ns, once the timer has found them on the
# wires read last.
sta::worst_slack_cmd max
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  lassign [split $key ,] clock label
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set times {}
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      lassign $edge name
      if {$name eq $clock} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      error "handoff_sdc: no $side arrival of $clock at $label"
    }
    lappend arrivals [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
  }
  if {[dict exists $references $clock]} {
    error "handoff_sdc: $clock has two reference pins, [dict get $references $clock label] and $label"
  }
  dict set references $clock [dict create label $label min [lindex $arrivals 0] max [lindex $arrivals 1] \
    mean [mean_clock_arrival $clock]]
}

# Write the constraints as the timer holds them
set written $::env(OUT).written
write_sdc -no_timestamp -digits 6 $written
set in [open $written]
set text [read $in]
close $in
file delete $written

# Write them as the sign-off run writes its effective.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(EFFECTIVE)

# Replace each reference pin by its arrival
# An input delay counts from the pin's arrival, so the arrival is added; an output delay is the time before
# the pin's next arrival, so the arrival is taken off.
proc resolve {line references} {
  set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
  if {![regexp $pattern $line -> command direction value clock flags label ports]} {
    error "handoff_sdc: cannot read the reference in: $line"
  }
  if {![dict exists $references $clock]} {
    error "handoff_sdc: no reference arrival of $clock for: $line"
  }
  set reference [dict get $references $clock]
  if {[string map {\\ {}} $label] ne [dict get $reference label]} {
    error "handoff_sdc: $label is not the reference pin of $clock, [dict get $reference label]"
  }
  set sides {}
  set kept {}
  foreach flag $flags {
    switch -- $flag {
      -min - -max { lappend sides [string range $flag 1 end] }
      -rise - -fall - -add_delay { lappend kept $flag }
      default { error "handoff_sdc: cannot resolve $flag in: $line" }
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  set sign [expr {$direction eq "input" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set number [format %.6f [expr {$value + $sign * [dict get $reference $side]}]]
    lappend lines "$command $number -clock \[get_clocks \{$clock\}\] -$side [join $kept] $ports"
  }
  return [join $lines \n]
}

set resolved 0
set body {}
foreach line [split [string trimright $text \n] \n] {
  if {[string first -reference_pin $line] >= 0} {
    lappend body [resolve $line $references]
    incr resolved
  } else {
    lappend body $line
  }
}

# Write the file with the references in its header
set out [open $::env(OUT) w]
puts $out "# $::env(TOP), $mode mode, $corner corner ($::env(CORNER_NAME))"
puts $out "# Written from $::env(MODE_SDC) on the final layout with this corner's libraries and parasitics, for"
puts $out "# the hand-off netlist with this corner's SPEF, clocks propagated."
puts $out "# Port delays count from the clock's edge at its port: each budget of the SDC counts from the registers'"
puts $out "# mean clock arrival, taken at the register nearest it, whose late arrival is added to a -max delay and"
puts $out "# early arrival to a -min delay (ns):"
dict for {clock reference} $references {
  puts $out [format "#   %s: %s, early %.6f, late %.6f; mean of the registers %.6f" $clock \
    [dict get $reference label] [dict get $reference min] [dict get $reference max] [dict get $reference mean]]
}
puts $out [join $body \n]
close $out
puts "handoff_sdc: $resolved delays resolved against [dict size $references] reference pins, written to $::env(OUT)"
