# ---------------------------------------------------------------------------
# eco.tcl  Second repair and reroute on the repaired database
# ---------------------------------------------------------------------------

# Rerouting the repaired nets changes their neighbours' loads, so the
# repair of post_route runs once more on the parasitics of its result.
set repair_stage eco
set routed_stage post_route
source [file join [file dirname [info script]] post_route.tcl]
