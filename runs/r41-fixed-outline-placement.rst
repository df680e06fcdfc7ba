r41: the mended RTL in the freeze's outline, placement to routing
=================================================================

Run r41 lays out the RTL of commit ad5315c (the newest-word address registers on the column clock)
in the outline fixed at RTL freeze, which ``flow/floorplan.py`` now keeps: core 502.362 x 200.88 um,
die 504.52 x 203.04 um. Synthesis gives 53,325 cells; cells and macros fill 53.0% of the core at
the start (r39: 52.7% of a core sized at 52%). It ran on 2026-12-26 in scratch folders, stage by
stage, so it is no clean-checkout run, and it has not reached sign-off.

Placement
---------

The first attempts, ``make signoff`` from clean clones of ad5315c, fcafd93 and 986b067 (the last
two changing the testbench and the four-state script only), and CI's flow gate of 986b067, all
diverged in global placement the same way. The placer's second timing-driven repair, kept at
overflow 0.194, removed 14,822 buffers and inserted 11,949 (-20.9% of the movable area, the first
repair's buffers among those removed), its target density fell from 0.617 to 0.520, and HPWL then
rose from 1.65e6 to 2.2e7 um with the overflow stuck near 0.46 past iteration 5,300; the runs were
stopped. Run r39 had met the same step (-16.2%) and fallen back to its snapshot.

Each setting below was judged on the placed database with ``scripts/stage_timing.tcl`` (func120 at
SS, ideal clocks, placement parasitics), in its own scratch folder:

.. list-table::
   :header-rows: 1

   * - Setting
     - Global placement
     - Wirelength after detailed placement (um)
     - Setup WNS / TNS (ps)
   * - Both repairs kept (flow of r39)
     - diverged
     - -
     - -
   * - Neither kept (``GPL_KEEP_OVERFLOW 0``, commit 018326e)
     - converged, iteration 1,738
     - 1,345,330
     - -1,530.5 / -281,555.8
   * - One repair, at overflow 0.63, kept (``-timing_driven_net_reweight_overflow 64``)
     - converged, iteration 3,885
     - 1,687,780
     - -633.8 / -59,150.4
   * - Repairs at 0.63 and 0.30, both kept
     - diverged after the second (-20.8%)
     - -
     - -
   * - The last repair alone kept (``GPL_KEEP_OVERFLOW 0.3``, commit d348d56)
     - converged, iteration 1,736; the repair -2.0%
     - 1,363,780
     - -119.7 / -443.6
   * - Run r39 (other outline)
     - fell back to its snapshot
     - 1,474,020
     - +6.7 / 0

With neither repair kept, the resize step after global placement buffered
``link_fifo.read_count[1]`` into a chain of 50 buffers (-1,530.5 ps to ``packer.pair[32]``). The
worst paths of every setting run from the link FIFO's read count through its read-select buffers
and the entry mux into the packer; with the last repair alone they miss by up to 119.7 ps at
``packer.pair[31]``. That setting went on.

Tree step
---------

The flow of d348d56 went on in its scratch checkout (``flow/config.mk`` differed from the commit in
comment lines only), reusing the placement. The setup repair after the tree ended at -184.07 ps
(r39: -150.19), the worst endpoints the scan outputs as in r39, and the hold sessions added 2,434,
139 and 0 cells (func120 at FF, shift at FF, func120 at SS). The shift session measured its port
budgets again after holding ``scan_en`` at 0 (``shift budgets: -clock scan_clk -reference_pin
...``). ``make clock-check`` on the tree database (placement parasitics, the trunk's SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - func120, SS
     - func120, FF
     - func90, SS
     - Limit
   * - Core skew, late / early (ps)
     - 51.9 / 45.3
     - 38.9 / 32.7
     - 51.9 / 45.3
     - 80
   * - Core insertion through the mux (ps)
     - 374.8
     - 252.0
     - 375.7
     - 350
   * - Insertion to the cfg registers (ps)
     - 376.6
     - 255.5
     - 377.5
     - 420
   * - SLVT share
     - 12.36%
     -
     -
     - 25%

The one-repair placement's tree database gave 53.5 / 48.1 ps of core skew and 373.6 ps of
insertion at SS in func120: the newest-word registers, now on the column clock, no longer set
either figure.

Global routing
--------------

The global routing step stopped twice, the same way, on signal 11 in
``odb::dbITerm::setAccessPoint``, called from the detailed router's write of its access points at
the end of the trunk's route (``drt::io::Writer::updateDbAccessPoints``). The tree step's own route
of the trunk had left access points in the database, and its repairs and hold sessions had since
resized 97 cells and added about 2,800. With every access point removed before the trunk's route
(commit aff6eb0; the same line was added to the scratch checkout), the tree step ran again with the
same figures and global routing completed: 2 track units over after the extra iterations (one on
M4, one on M6; r39: 19).

On the global-route database (``scripts/stage_timing.tcl``, func120 at SS, the tree built, global-route
parasitics) setup reads -170.6 ps (TNS -6,829.2 ps), worst at ``packer.pair[35]`` from the link
FIFO's read count; the same script on r39's global-route database reads -144.9 ps (TNS -6,037.9 ps).
Hold reads +25.6 ps (r39: -8.7 ps).

Detailed routing and the ECO
----------------------------

Detailed routing took 58 min 22 s (sharing the machine with CI for its first 20 minutes) and ended
with 0 violations (33,490 after the first iteration, 4,392 after the second; r39: 39,778 and
5,276). The layout picture of that routed database is ``r41-routed.png``. The ECO's extraction of it
reads::

    eco: func120 slow extracted from .../5_route_pre_eco.odb: setup -222.7 ps (TNS -15136.4 ps), hold 16.4 ps (TNS 0.0 ps), slew over at 300 pins, capacitance over at 0 pins

against r39's -125.1 ps (TNS -7,047.4 ps), hold -15.0 ps and 145 pins over the slew limit. Its first
rounds::

    eco: func120 slow after repair_design: setup -165.0 ps (TNS -9221.6 ps), hold 16.4 ps (TNS 0.0 ps), slew over at 87 pins, capacitance over at 0 pins
    eco: slew split: 46 buffers
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup -45.3 ps (TNS -332.6 ps), hold 16.4 ps (TNS 0.0 ps), slew over at 44 pins, capacitance over at 0 pins
    eco: func120 fast after hold (parasitics of the nets it changed are estimates): setup 346.0 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins

The shift sessions now measure their port budgets after holding ``scan_en`` at 0; at FF the first
one read hold -57.8 ps (TNS -835.5 ps) before its repair and 10.0 ps after it::

    eco: shift fast before: setup 714.0 ps (TNS 0.0 ps), hold -57.8 ps (TNS -835.5 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: shift fast after hold (parasitics of the nets it changed are estimates): setup 714.0 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins

After the last repair round the ECO's timer read, with the changed nets timed without wires::

    eco: func120 slow before: setup 3.0 ps (TNS 0.0 ps), hold 23.0 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: shift fast after hold (parasitics of the nets it changed are estimates): setup 714.0 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins

Clock figures of the routed database
------------------------------------

``scripts/check_clocks.py`` on the routed database before the ECO (``5_route_pre_eco.odb``) with the
ECO's extraction of it (OpenRCX with the platform's rules, no resistance on the via layers), in both
functional modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Core skew, late / early (ps)
     - 73.7 / 61.2
     - 62.4 / 52.0
     - 80
   * - Core insertion through the mux (ps), func120 / func90
     - 414.6 / 416.3
     - 286.3 / 287.7
     - 350
   * - Insertion to the cfg registers (ps), func120
     - 387.0
     - 268.3
     - 420

The latest core sink is ``race_guard.port[1].word[160]`` (414.6 ps late, 356.3 ps early at SS), the
earliest ``scan_timing.scan_row[0]`` (295.0 ps early). Core skew is within its limit at both corners
with the newest-word registers on the column clock (r39: 150.3 ps at SS, set by those registers).
Core insertion is 14.1 ps over the figure that stood before the change (400.5 ps in run r37, on the
RTL before and r36's placement). ``scripts/clock_breakdown.tcl`` on the same database and SPEF
(func120, SS) follows the latest sink through channel 3's tap (253.1 ps) and south half-tap
(282.6 ps) into two branch buffers in series, ``clk_core_tap_channel3_branch36`` (313.2 ps, its
input net spanning 134.0 um) and ``clk_core_tap_channel3_branch26`` (369.1 ps, 95.6 um), then the
race guard's gate clone (410.1 ps): the second branch stage and its wire take 56 ps. Why the
structure chained two branches there was not looked into.
These are not sign-off's figures: the final database and its SPEF were not reached.

Not reached
-----------

The ECO's reroute and touch-up passes, the finishing steps, sign-off and the own checks on the final
database. The run was stopped with the session during the ECO's reroute.
