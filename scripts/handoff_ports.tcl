# Port slacks of a timed design

# Worst slack of the paths that leave an input or reach an output on one edge, or - without a path
proc edge_slack {port direction edge side} {
  set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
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

# Write one line a port: name, direction, setup slack on a rising and a falling port edge, then hold likewise
proc write_port_slacks {file} {
  set out [open $file.part w]
  set timed 0
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set slacks {}
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend slacks [edge_slack $port $direction $edge $side]
      }
    }
    puts $out "[get_full_name $port] $direction [join $slacks]"
    if {[lsearch -not $slacks -] >= 0} {
      incr timed
    }
  }
  close $out
  file rename -force $file.part $file
  return $timed
}
