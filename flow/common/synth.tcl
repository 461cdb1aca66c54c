# Synthesis of one level
yosys -import

set top $::env(TOP)
set out $::env(BUILD_DIR)
set lib $::env(SLOW_LIB)

# Read the kit cells and macros as black boxes
read_liberty -lib $lib
foreach macro $::env(SYNTH_LIBS) {
  read_liberty -lib $macro
}

# Elaborate the RTL, keeping partitions as empty boxes
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach define $::env(DEFINES) {
  lappend slang_args -D $define
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init

# Drop the generate variables that a black box picks up as parameters, which OpenROAD can't read
foreach module $::env(BLACKBOXES) {
  setparam -unset lane t:$module
}
hierarchy -check -top $top

# Keep the hierarchy of the named modules
foreach module $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module
}

# Map operators and registers module by module
set synth_args [list -top $top -noabc]
if {$::env(SYNTH_BOOTH)} {
  lappend synth_args -booth
}
synth {*}$synth_args -run :check

# Name each flip-flop after the register bit it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flatten all but kept modules
flatten
opt -full -purge

# Map flip-flops to cells that have a scan twin in the library
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib {*}$dont_use_args
opt -purge

# Map logic for delay against the clock period
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD)"
close $file
set abc_args [list -liberty $lib {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)]
switch $::env(ABC_SCRIPT) {
  delay {
    lappend abc_args -script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
  }
  speed {
    lappend abc_args -script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
  }
  default {}
}
abc {*}$abc_args

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Report and write
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -liberty $lib
tee -a $out/synth_stat.txt stat -liberty $lib -top $top
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
