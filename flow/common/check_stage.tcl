# Constraints, macros and supplies of a placed database

read_db $::env(DATABASE)
source flow/common/libraries.tcl
source flow/common/settings.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "check fail: $message"
  incr failures
}

# Count unconstrained endpoints and other setup problems under this mode's constraints
set sdc $::env(MODE_SDC)
read_sdc $sdc
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set mode [file rootname [file tail $sdc]]

# An endpoint that only a set_max_delay times (a reset into a block, say) counts as constrained
set problems {}
foreach line [split $report "\n"] {
  set item [string trim $line]
  if {$item eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $item]} {
    continue
  }
  if {![regexp {^Warning} $item]} {
    set pins [get_pins -quiet $item]
    if {$pins eq ""} {
      set pins [get_ports -quiet $item]
    }
    if {$pins ne ""} {
      sta::redirect_string_begin
      report_checks -path_delay max -to $pins -format end
      set path [sta::redirect_string_end]
      if {[regexp {slack|MET|VIOLATED} $path]} {
        continue
      }
    }
  }
  lappend problems $item
}
if {[llength $problems] > 0} {
  puts [join [lrange $problems 0 19] "\n"]
  fail "check_setup reports [llength $problems] problems in mode $mode"
} else {
  puts "check mode $mode: constraints complete"
}

# Check each macro: placed, inside the core, on the grid, overlapping no other macro
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}
puts "check macros: [llength $macros]"

# Check that every supply pin is on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open
      if {$open <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open > 0} {
  fail "$open supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    fail "supply net [$net getName] has no grid"
  }
}

if {$failures > 0} {
  puts "check FAIL: $failures problems"
  exit 1
}
puts "check PASS"
