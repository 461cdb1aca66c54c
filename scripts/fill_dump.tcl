# Fill shapes of a database

read_db $::env(DATABASE)
set block [ord::get_db_block]
set file [open $::env(OUT) w]
foreach fill [$block getFills] {
  set box [$fill getRect]
  puts $file [join [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
close $file
puts "fill dump: [llength [$block getFills]] fill shapes of $::env(DATABASE) written to $::env(OUT)"
