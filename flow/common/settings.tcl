# Design settings

# Keep excluded cells out of repair
set_dont_use $::env(DONT_USE)

# Use the platform's wire parasitics, or the level's own, and route on the level's layers
source $::env(SET_RC_TCL)
if {$::env(RC_TCL) ne ""} {
  source $::env(RC_TCL)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
