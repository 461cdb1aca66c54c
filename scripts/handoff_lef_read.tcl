# Readback of a hand-off abstract

foreach file [list $::env(TECH_LEF) $::env(ABSTRACT)] {
  if {![file readable $file]} {
    error "handoff_lef_read: $file is missing"
  }
}
file delete $::env(OUT)

# Read the technology, then the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)

# Count the pins that came in with an antenna model
set lib [lindex [[ord::get_db] getLibs] end]
set pins 0
set models 0
foreach master [$lib getMasters] {
  foreach mterm [$master getMTerms] {
    incr pins
    if {[$mterm hasDefaultAntennaModel]} {
      incr models
    }
  }
}

# Write the library back as the database holds it
odb::write_lef $lib $::env(OUT)
puts "handoff_lef_read: [llength [$lib getMasters]] macro, $pins pins, $models with an antenna model, written back to $::env(OUT)"
