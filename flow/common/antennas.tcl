# Antenna repair with margin

# Repair the antenna violations, or every net within the margin, and return the number of diodes added
# With ::antenna_margin above zero, repair_antennas also protects nets that pass the rule by less than that many
# percent, since the kit's deck and OpenROAD's checker count a net's metal slightly differently.
proc repair_antennas_with_margin {violations} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set block [ord::get_db_block]
  set before [llength [lsearch -all [lmap inst [$block getInsts] {$inst getMaster}] $diode]]
  if {$::antenna_margin > 0} {
    repair_antennas sg13g2_antennanp -iterations $::antenna_iterations -ratio_margin $::antenna_margin
  } elseif {$violations > 0} {
    repair_antennas sg13g2_antennanp -iterations $::antenna_iterations
  }
  set after [llength [lsearch -all [lmap inst [$block getInsts] {$inst getMaster}] $diode]]
  puts "antennas: [expr {$after - $before}] diodes added, margin $::antenna_margin%"
  return [expr {$after - $before}]
}
