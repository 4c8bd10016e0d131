# Fill cells ahead of detailed routing

# Place them here rather than after routing, so the router sees their Metal1 rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
