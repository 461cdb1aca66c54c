# Extraction of a routed database

read_db $::env(BUILD_DIR)/$::env(EXTRACT_FROM).odb
source flow/common/extract.tcl
write_extracted $::env(BUILD_DIR)/$::env(EXTRACT_FROM).spef
