# Tile extraction as in its sign-off

read_db $::env(DATABASE)
source flow/common/extract.tcl

# Set the sign-off's cut resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write each corner's copy
write_extracted $::env(SPEF)
puts "[file tail $::env(DATABASE)]: extracted [llength [[ord::get_db_block] getNets]] nets into $::env(SPEF)"
