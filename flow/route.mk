# Settings of the global and detailed routing steps only. config.mk includes this file; the reuse
# record (flow/reuse.py) counts it as an input of global routing, not of the stages before it.

# What overflow remains after the extra iterations goes on to detailed routing, which mends local
# overflow, and stands in the run's record. Each extra iteration moves nets off the crowded gcells
# onto longer paths: on run r15's tree database (global routing from pin shapes, flow/grt_layers.tcl)
# no extra iteration left 9,040 track units over with setup at SS -143.2 ps and no net over three times
# its half perimeter; ten left 2 units and -194.5 ps. Twenty-five (with the router's pin access) took
# setup to -947.7 ps. The router gets ten; it stops once nothing is over.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed routing stops after eight iterations (the stock limit is 64). Run r09's first two took
# 48 and 40 minutes at twelve threads; what is left after eight stands in the run's record and in
# sign-off's drc result.
export DETAILED_ROUTE_END_ITERATION = 8

# No antenna repair after detailed routing: each round routes the whole block again (hours at this
# size). Antenna repair runs after global routing (the platform's five rounds), and what is left
# stands in sign-off's antenna result.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
