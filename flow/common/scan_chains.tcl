# Scan chains

# Stitch the scan flip-flops by location into the scan ports that the RTL declares
# The limit counts chains per clock domain, and the level asks for one or more a domain.
set_dft_config -max_chains $::env(SCAN_CHAINS_PER_CLOCK) -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan

# Remove the tie cells that held the scan outputs
eliminate_dead_logic

# Find the flip-flop that drives a net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Keep each chain off the first stage of a synchronizer at its end
# Where the chain ends on one, that stage and the flip-flop before it trade places in the chain.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set last [scan_driver [$port getNet]]
  if {$last eq "NULL" || ![string match $::env(SYNC_FIRST_STAGE) [$last getName]]} continue
  set before [scan_driver [[$last findITerm SCD] getNet]]
  if {$before eq "NULL"} {
    error "scan chain $chain holds only the synchronizer stage [$last getName]"
  }
  set into_before [[$before findITerm SCD] getNet]
  set out_last [[$last findITerm Q] getNet]
  set out_before [[$before findITerm Q] getNet]
  [$last findITerm SCD] disconnect
  [$last findITerm SCD] connect $into_before
  [$before findITerm SCD] disconnect
  [$before findITerm SCD] connect $out_last
  $port disconnect
  $port connect $out_before
  puts "scan chain $chain: [$last getName] moved ahead of [$before getName], which now ends the chain"
}

# Refuse a chain that still ends on the first stage of a synchronizer
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set last [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$last ne "NULL" && [string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
    error "scan chain $chain ends on synchronizer stage [$last getName]"
  }
}
