# Settings of the global and detailed routing steps only. config.mk includes this file; the reuse
# record (flow/reuse.py) counts it as an input of global routing, not of the stages before it.

# What overflow remains after the extra iterations goes on to detailed routing, which mends local
# overflow, and stands in the run's record. On run r11's tree database the gcells over fell 253, 69,
# 67, 34 after 5, 10, 15, 20 iterations at two to seven minutes each, and thirty ended at 153 track
# units over (record r11). Run r13 cleared after sixteen. Run r14's tree, without the latency
# balancing's delay buffers but with 6,192 hold buffers, had 151 track units over after ten (at the
# banks' pin edges, x = 290 um), so the router gets twenty-five; it stops once nothing is over.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 25 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed routing stops after eight iterations (the stock limit is 64). Run r09's first two took
# 48 and 40 minutes at twelve threads; what is left after eight stands in the run's record and in
# sign-off's drc result.
export DETAILED_ROUTE_END_ITERATION = 8

# No antenna repair after detailed routing: each round routes the whole block again (hours at this
# size). Antenna repair runs after global routing (the platform's five rounds), and what is left
# stands in sign-off's antenna result.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
