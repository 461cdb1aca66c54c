# Metal fill in the database

# Read a fill list, one rectangle a line in database units: layer, x1, y1, x2, y2
proc read_fill_list {path} {
  set boxes {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
      close $file
      error "$path:$number: cannot read '$line'"
    }
    lappend boxes $line
  }
  close $file
  return $boxes
}

# Add the metal of a fill list to the block as fill shapes
# The technology has no Activ layer, so Activ fill stays in the GDS alone. The extractor takes the substrate
# under the wiring as ground in any case.
proc add_fill {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[llength [$block getFills]]} {
    error "fill: [$block getName] already holds [llength [$block getFills]] fill shapes"
  }
  set added [dict create]
  foreach box [read_fill_list $path] {
    lassign $box name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      if {$name ne "Activ"} {
        error "fill: $path holds fill on $name, which the technology does not define"
      }
      dict incr skipped $name
      continue
    }
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    dict incr added $name
  }
  dict for {name count} $added {
    puts "fill: $count fill shapes on $name"
  }
  if {[info exists skipped]} {
    dict for {name count} $skipped {
      puts "fill: $count fill shapes on $name left to the GDS"
    }
  }
  return [llength [$block getFills]]
}

# Make the block's fill special wiring of a grounded net, for extraction only
# OpenRCX passes over fill shapes and reads special wiring of supply nets as grounded metal. Grounded fill
# gives each wire the most capacitance that the fill can add, which bounds setup. The block must not be
# written after this.
proc ground_fill {} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block FILL]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    incr count
  }
  puts "fill: $count fill shapes grounded for extraction"
  return $count
}
