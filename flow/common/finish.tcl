# Routed database of one level

# Read the routed level, repaired where the level has an ECO stage
read_db $::env(BUILD_DIR)/$::env(FINISH_FROM).odb
source flow/common/libraries.tcl
source flow/common/settings.tcl
set block [ord::get_db_block]

# Check that every net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "  [$net getName] has no wire"
    }
  }
}
if {$unrouted > 0} {
  error "finish: $unrouted nets have no wire"
}

# Give each net that shares its name with an instance a name of its own
# insert_buffer names the buffer and its output net alike where both are given one base name (the top's
# row-crossing buffers, detour4027 driving detour4027), which Verilog readers refuse and which makes the
# SPEF's node names ambiguous.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet ${name}_net[expr {$suffix ? $suffix : ""}]] ne "NULL"} {
    incr suffix
  }
  $net rename ${name}_net[expr {$suffix ? $suffix : ""}]
  incr renamed
}
puts "finish: $renamed nets renamed apart from their instances"

# Write the routed database ahead of its fill
write_db $::env(BUILD_DIR)/routed.odb
write_def $::env(BUILD_DIR)/routed.def
