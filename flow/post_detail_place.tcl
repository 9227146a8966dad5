# Setup repair on the legal placement, then a second legalization for the cells that it added or resized. Repaired
# before the first legalization instead, run f3's file and MAC cells moved 150 um on average in legalization.
# the detailed-placement step has put the platform's parasitics back
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
