# Extraction of a routed database

read_db $::env(BUILD_DIR)/$::env(EXTRACT_FROM).odb

# Add the stage's fill list as grounded metal
if {[info exists ::env(EXTRACT_FILL)]} {
  source flow/common/fill_db.tcl
  add_fill $::env(BUILD_DIR)/$::env(EXTRACT_FILL)
  ground_fill
}
source flow/common/extract.tcl
write_extracted $::env(BUILD_DIR)/$::env(EXTRACT_FROM).spef
