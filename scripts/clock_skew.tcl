# Clock skew of bsc_top

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
set skew_limit $::env(SKEW_LIMIT)
set sram_offset $::env(SRAM_OFFSET)
set sram_tolerance $::env(SRAM_OFFSET_TOLERANCE)
set sram_judged [expr {$corner in $::env(SRAM_OFFSET_CORNERS)}]
file mkdir $out
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

set label "clock skew"
source scripts/flat_read.tcl

proc names {objects} {
  return [lmap object $objects { get_full_name $object }]
}

# Add a test delay to the clock wire into one pin
# SDF INCREMENT adds to the delays already calculated, so timing is brought up to date before the read. A name
# the SDF reader does not find gives only a warning, so the arrival at each load is compared before and after.
proc clk_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set at [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $at clk]} {
    error "$name has no clk arrival"
  }
  return [sta::time_sta_ui [lindex [dict get $at clk] 1]]
}

proc sdf_name {name} {
  return [regsub -all {[^A-Za-z0-9_/]} $name {\\&}]
}

if {$::env(SKEW_TEST_DELAY) ne ""} {
  lassign $::env(SKEW_TEST_DELAY) name delay
  set pin [get_pins $name]
  set drivers {}
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $driver direction] eq "output" && ![get_property $driver is_hierarchical]} {
      lappend drivers [get_full_name $driver]
    }
  }
  if {[get_property $pin is_hierarchical]} {
    set loads {}
    foreach load [get_fanout -from $pin -flat -levels 1] {
      if {[get_property $load direction] eq "input"} {
        lappend loads [get_full_name $load]
      }
    }
  } else {
    set loads [list $name]
  }
  if {[llength $drivers] != 1 || ![llength $loads]} {
    error "SKEW_TEST_DELAY: found drivers {$drivers} and loads {$loads} for $name"
  }
  set before [lmap load $loads { clk_arrival $load }]

  # Write and read the increment
  set sdf_file $out/skew_test_$corner.sdf
  set sdf [open $sdf_file w]
  puts $sdf "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"bsc_top\") (DIVIDER /) (TIMESCALE 1ns)"
  puts $sdf "  (CELL (CELLTYPE \"bsc_top\") (INSTANCE) (DELAY (INCREMENT"
  foreach load $loads {
    puts $sdf "    (INTERCONNECT [sdf_name [lindex $drivers 0]] [sdf_name $load] (${delay}::${delay}) (${delay}::${delay}))"
  }
  puts $sdf ")))\n)"
  close $sdf
  read_sdf $sdf_file

  # Check that every load moved
  foreach load $loads old $before {
    set moved [expr {[clk_arrival $load] - $old}]
    puts [format "clock skew: test delay into %s, clk arrival %.3f ns later" $load $moved]
    if {abs($moved - $delay) > 0.05 * abs($delay) + 0.001} {
      error "SKEW_TEST_DELAY: the arrival at $load moved by $moved ns instead of $delay ns"
    }
  }
}

# Measure the clock arrival at every register, midway between its early and late arrival
# The SRAMs are left out of the registers and measured on their own.
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_cells [lsort -unique [lmap sram $srams { get_property $sram ref_name }]]
puts "clock skew: measuring clock arrivals, [llength $srams] SRAMs aside"
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies $sram_cells] {
  dict for {pin corners} $pins {
    dict for {timing_corner time} $corners {
      dict lappend arrivals $clock [list [sta::time_sta_ui $time] [get_full_name $pin]]
    }
  }
}

proc level {pin} {
  if {[regexp {^(u_tile[0-9]+)/} $pin -> tile]} {
    return $tile
  }
  return top
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Summarize the arrivals of one clock, overall and by level, and judge the spread
set rows {}
proc spread {clock entries limit} {
  set entries [lsort -real -index 0 $entries]
  set times [lmap entry $entries { lindex $entry 0 }]
  set average [mean $times]
  lassign [lindex $entries 0] earliest earliest_pin
  lassign [lindex $entries end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  set lines [list [format "%-5s %5d registers: earliest %.3f, mean %.3f, latest %.3f, spread %.3f ns (limit %.3f)" \
    $clock [llength $times] $earliest $average $latest $spread $limit]]
  lappend lines [format "      against the mean: %.3f early, %.3f late" [expr {$average - $earliest}] [expr {$latest - $average}]]
  lappend lines "      earliest $earliest_pin, latest $latest_pin"
  set levels {}
  foreach entry $entries {
    dict lappend levels [level [lindex $entry 1]] [lindex $entry 0]
  }
  foreach name [lsort -dictionary [dict keys $levels]] {
    set times [dict get $levels $name]
    lappend lines [format "      %-8s %5d registers: earliest %.3f, mean %.3f, latest %.3f" $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
  puts [join $lines "\n"]
  lappend ::rows {*}$lines
  if {$spread > $limit} {
    fail [format "%s register skew %.3f ns is over %.3f ns" $clock $spread $limit]
  }
  return $average
}

# Judge the register skew of both clocks
foreach clock {clk hclk} {
  if {![dict exists $arrivals $clock] || ![llength [dict get $arrivals $clock]]} {
    fail "no register clocked by $clock was found with a propagated arrival"
    continue
  }
  set average($clock) [spread $clock [dict get $arrivals $clock] $skew_limit]
}

# Judge each SRAM clock against the mean of the clk registers
# The registers that launch into each SRAM and capture from it are listed too, as a reference. The offset is
# set for the SRAM hold times at the slow corner and shrinks with every delay at a faster one, so the corners
# outside SRAM_OFFSET_CORNERS only report it. Hold at the SRAM pins is timed at every corner by flat timing.
set low [expr {$sram_offset - $sram_tolerance}]
set high [expr {$sram_offset + $sram_tolerance}]
if {![llength $srams]} {
  fail "no SRAM RM_IHPSG13_* found"
}
if {[info exists average(clk)] && [llength $srams]} {
  set clk_times {}
  foreach entry [dict get $arrivals clk] {
    dict set clk_times [file dirname [lindex $entry 1]] [lindex $entry 0]
  }
  if {$sram_judged} {
    lappend rows [format "SRAM clock pins, %.3f to %.3f ns ahead of the clk register mean %.3f" $low $high $average(clk)]
  } else {
    lappend rows [format "SRAM clock pins against the clk register mean %.3f, reported only at this corner" $average(clk)]
  }
  lappend rows [format "      %-22s %8s %8s %16s %16s" instance arrival ahead "ahead of launch" "ahead of capture"]
  puts [join [lrange $rows end-1 end] "\n"]
  foreach sram [lsort -dictionary [names $srams]] {
    set pin [get_pins $sram/A_CLK]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set at [::clock_arrival::at_vertex $vertex [expr {$edge eq "" ? "rise" : $edge}]]
    if {![dict exists $at clk]} {
      fail "$sram/A_CLK has no propagated clk arrival"
      continue
    }
    set arrival [sta::time_sta_ui [lindex [dict get $at clk] 1]]
    set ahead [expr {$average(clk) - $arrival}]

    # Average the registers around the SRAM
    set launch {}
    foreach start [get_fanin -to [get_pins $sram/A_*] -flat -startpoints_only] {
      set name [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $clk_times $name]} {
        lappend launch [dict get $clk_times $name]
      }
    }
    set capture {}
    foreach end [get_fanout -from [get_pins $sram/A_DOUT*] -flat -endpoints_only] {
      set name [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $clk_times $name]} {
        lappend capture [dict get $clk_times $name]
      }
    }
    set local {}
    foreach times [list $launch $capture] {
      if {[llength $times]} {
        lappend local [format "%.3f (%d)" [expr {[mean $times] - $arrival}] [llength $times]]
      } else {
        lappend local -
      }
    }
    lappend rows [format "      %-22s %8.3f %8.3f %16s %16s" $sram $arrival $ahead {*}$local]
    puts [lindex $rows end]
    if {$sram_judged && ($ahead < $low || $ahead > $high)} {
      fail [format "%s clock leads the register mean by %.3f ns, outside %.3f to %.3f ns" $sram $ahead $low $high]
    }
  }
}

# Write every arrival
set report [open $out/skew_$corner.rpt w]
puts $report "Register clock arrivals, $corner corner, ns, midway between early and late"
dict for {clock entries} $arrivals {
  puts $report "\n== $clock"
  foreach entry [lsort -real -index 0 $entries] {
    puts $report [format "%8.3f  %s" {*}$entry]
  }
}
close $report

# Write the summary
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [open $out/skew_$corner.summary w]
puts $summary "Clock skew of bsc_top, $corner corner ($::env(TOP_NETLIST), tiles from $::env(TILE_NETLIST))"
puts $summary "parasitics: $::env(TOP_SPEF), tiles $::env(TILE_SPEF)"
if {$development} {
  puts $summary "development run: the top's nets have no parasitics, so the figures are not sign-off figures"
}
if {$::env(SKEW_TEST_DELAY) ne ""} {
  puts $summary "test delay added: $::env(SKEW_TEST_DELAY) ns"
}
puts $summary "arrivals in ns, midway between the early and the late arrival\n"
puts $summary [join $rows "\n"]
puts $summary ""
foreach failure $failures {
  puts $summary "FAIL: $failure"
}
puts $summary "result: $result"
close $summary
puts "clock skew: $corner corner $result, arrivals in $out/skew_$corner.rpt"
if {$result ne "PASS"} {
  exit 1
}
