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

# Refuse a chain that ends on the first stage of a synchronizer
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $::env(SYNC_FIRST_STAGE) [[$iterm getInst] getName]]} {
      error "scan chain $chain ends on synchronizer stage [[$iterm getInst] getName]"
    }
  }
}
