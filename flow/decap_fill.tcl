# ============================================================================
# decap_fill.tcl    Decap and fill ahead of detailed routing
# ============================================================================

# The decaps' supply pins cover much of their Metal1, so they go in before
# the detailed router draws any wire, and every wire keeps its spacing to
# them. A decap added after routing lands beside Metal1 wires that the router
# drew over the empty site.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement
