r14: clock tree without latency balancing
==========================================

Run r14 builds the clock tree again on run r10's placement with the tree builder's latency
balancing off (``-no_insertion_delay`` in ``CTS_ARGS``, ``flow/config.mk``), repairs hold after the
tree at FF and then at SS, and takes the result through routing, the timing ECO's setup round, the
finishing steps and the complete sign-off.

Cause
-----

In run r13's tree the builder balanced the ungated register tree and every gated subtree against
the slowest gated branch. It inserted 231 delay buffers for clk_a (``CTS-0036``), 15 of them
in a chain ahead of the ungated registers' tree and up to 17 on each gated branch. A setup path of
sign-off's r13 report shows the launch clock passing ``delaybuf_170_clk_a`` to
``delaybuf_184_clk_a`` (15 BUFx12f of about 15 ps each) before ``clkbuf_regs_1_clk_a``. The
padding set the registers' insertion at 650 to 750 ps at SS, and it did not balance them: the own
clock check on r11's tree database still read 382 ps of skew.

In this OpenROAD the tree builder's ``-delay_buffer_derate`` is read by no code (a trial with it at
0 inserted the same 231 buffers). ``-no_insertion_delay`` turns the balancing off.

Tree step
---------

.. list-table::
   :header-rows: 1

   * - Figure (func120, placement parasitics, clock wires on M5)
     - r11 tree (used by r13)
     - r14
   * - Delay buffers
     - 231 (clk_a), 263 in all
     - 0
   * - Core insertion, SS / FF
     - 786.0 / 559.1 ps
     - 653.6 / 453.8 ps
   * - Core skew (late), SS / FF
     - 381.9 / 273.2 ps
     - 281.0 / 214.6 ps
   * - cfg insertion, SS / FF
     - 556.4 / 337.3 ps
     - 590.3 / 364.0 ps
   * - Hold buffers after the tree, FF then SS
     - 2,700 (FF only)
     - 6,189 at FF (3,170 endpoints), 3 at SS (2 endpoints)
   * - Stage timer at SS: setup WNS / TNS
     - -108.3 ps / -1.29 ns
     - -82.1 ps / -0.57 ns
   * - Stage timer at SS: hold WNS / TNS
     - -68.2 ps / -10.6 ns
     - -68.5 ps / -0.94 ns

The latest core sink is a chain register of column 1
(``store[1].store_column.chain_register.port_register[0].word[152]``, 653.6 ps at SS). Its gated
subtree has 256 sinks spread over about 130 um, and one BUFx8 of it drives 82 fF at 125 ps of slew.
The earliest registers are the packer's ring slots (372.7 ps), so the skew left lies between gated
subtrees, not in padding. The stage timer estimates the clock wires at the platform's resistance,
not on M5 as the hold repair does, so its FF hold figures (-83.9 ps, TNS -57.7 ns) read worse than
the repair's own (+10.0 ps).

A trial with larger sink clusters (30 sinks, 80 um) gave 668.5 ps of insertion and 8,402 hold
buffers and was not taken.

Global routing
--------------

With ten extra iterations (the setting of run r13) the router ended at 151 track units over
(M5 69, M7 29, M3 26, M6 19), 2,031,957 um, on the banks' pin edges facing column 2's channel
(x = 290 um, ``store[2]`` banks 0 and 2 read data). The step then stopped in its closing estimate
of global-route parasitics (``EST-0005``: after the closing incremental route ended congested the
router held no routes) and wrote no database. The flow now gives the router 25 extra iterations
and falls back to placement parasitics for that closing estimate (``flow/grt_layers.tcl``), which
only the step's own reports read.

With 25 extra iterations the overflow in the congestion reports fell slowly and then stopped
falling:

.. list-table::
   :header-rows: 1

   * - Extra iterations
     - Gcells over (report)
     - Track units over (report)
   * - 5
     - 239
     - 332
   * - 10
     - 56
     - 113
   * - 15
     - 38
     - 79
   * - 20
     - 44
     - 78

The router's final report reads 148 track units over (M5 64, M7 28, M3 24, M6 23), 28.65% of the
resources, and 2,093,258 um of wire over 69,390 nets. Routing took 1 h 10 min (1 h 14 min for the step); later iterations took about five
minutes each. Unlike run r13, the router took the non-default rule off no clock net (no
``GRT-0273``). The overflow goes on to detailed routing, which has to mend it, against the
practice of routing in detail only from a clean global route: one more global route with other
settings did not fit in the session.

Detailed routing
----------------

Fourteen threads, eight iterations at most (``flow/route.mk``), on the global route above with its
148 track units over:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it (r14)
     - Minutes (r14)
     - Violations after it (r13)
   * - 0
     - 34,405
     - 40.8
     - 33,542
   * - 1
     - 5,514
     - 55.0
     - 5,060
   * - 2
     - 3,864
     - 25.6
     - 3,263
   * - 3
     - 180
     - 11.7
     - 143
   * - 4
     - 13
     - 2.1
     - 5
   * - 5, 6 (guide tiles)
     - 6, 6
     - 0.2
     - 1, 1
   * - 7 (stubborn tiles)
     - 0
     - 2.1
     - 0

Routing took 2 h 18 min (2 h 22 min for the step), 34.5 GB at its peak, against 1 h 46 min for
run r13. The global route's overflow did not keep the router from ending clean, but each of its
first iterations took longer.

Timing ECO
----------

The setup round (``flow/eco.tcl``, func120 at SS, parasitics extracted by OpenRCX) read the routed
database at **setup -778.3 ps (TNS -82.70 ns) and hold -385.9 ps (TNS -16.32 ns)**, far worse than
run r13's -137.7 and -116.6 ps. Twelve rounds of swaps (2,114 cells in the first, 139 after it,
2,253 in all, SLVT share 13.12%) took setup to -658.2 ps (TNS -30.94 ns); 191 endpoints were left.

A probe with the round's SPEF (``report_checks`` at SS) shows the cause in the wires, not in the
tree's insertion. On the worst setup path (``store[0].store_column.select[8]`` to a chain register
of column 1) the leaf buffer ``clkbuf_leaf_7_clk_core`` takes 215.0 ps, the inverter after the
select register 271.6 ps and an OR3x1 599.5 ps, each far beyond its delay at placement. On a link
FIFO to packer path the wire from ``place22418`` to ``packer.pair[39]`` alone takes 496.3 ps. The
worst hold path is a link FIFO shift path (``link_fifo.entry[44].pair[24]`` to
``entry[27].pair[55]/SI``). Which nets the router detoured (the global route left 148 track units
over) or whether the extraction misreads them has not been found; that is the next step, ahead of
any sign-off of this run.

Not run in this session
-----------------------

The finishing steps ran after the ECO and wrote the final database and GDS. The complete sign-off, the own checks on the final database and the views of this run have not run.
Run r13's sign-off results stand in ``signoff/pending`` until they do.
