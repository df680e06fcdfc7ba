# Tree builder settings that no earlier stage reads. config.mk includes this file; the reuse record
# (flow/reuse.py) counts it as an input of the tree step, not of the stages before it.

# The tree builder balances latency: it pads the ungated register tree and the gated branches with
# delay buffers to match the slowest gated subtree. Without that (-no_insertion_delay, run r14) the
# registers' own spread stayed, and hold repair at SS needed 1,464 more cells on the same placement
# (run r15's comparison of the two trees, both with flow/macro_clocks.tcl): setup at SS -259.8 ps
# (TNS -7.15 ns) without balancing against -91.2 ps (TNS -1.05 ns) with it. Balancing stays on.
# CTS_ARGS replaces the flow's own flags, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
