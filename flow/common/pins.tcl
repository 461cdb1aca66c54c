# Pin placement

# Spread ports in bit order between two fractions of an edge, on the track grid of the edge
proc place_pin_row {patterns edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set pins {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
    lappend pins {*}[lsort -dictionary $names]
  }
  if {$edge eq "north" || $edge eq "south"} {
    set low [ord::dbu_to_microns [$die xMin]]
    set length [ord::dbu_to_microns [$die dx]]
    set pitch 0.48
  } else {
    set low [ord::dbu_to_microns [$die yMin]]
    set length [ord::dbu_to_microns [$die dy]]
    set pitch 0.42
  }
  set start [expr {$low + $from * $length}]
  set span [expr {($to - $from) * $length}]
  set count [llength $pins]
  set step [expr {$count > 1 ? $span / ($count - 1) : 0.0}]
  if {$count > 1 && $step < $pitch} {
    error "place_pin_row: $count pins do not fit on the $edge edge between $from and $to"
  }
  set index 0
  foreach pin $pins {
    set along [expr {round(($start + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
