r33: half-taps of at most eight loads and a branch trim, judged at the tree database
====================================================================================

Run r33 is a probe in a scratch copy of run r27's build folder (09:02 to 09:24 UTC on 2026-12-25;
synthesis, floorplan and placement brought forward from r27 unchanged by ``flow/reuse.py``): the
tree step of commit 84a08e6 at four threads, then the tree step's three hold repair sessions and
global routing at four threads. It was judged on the tree database with placement parasitics
(``scripts/check_clocks.py``, func120 at SS and FF, func90 at SS) against r27's tree database read
the same way, and by global routing's overflow. It was not routed in detail; run r34 builds the same
commit from a clean checkout.

Cause
-----

A probe session on run r31's final database (its SPEF, func120 at SS) walked every core sink's
clock path driver by driver and read the late arrival at each driver's output (a one-off script,
not kept in the repository). The taps' outputs lay within 294.8 to 323.4 ps, but below them:

- the stage from half-tap to branch output took 27.3 to 104.9 ps; every branch from 90 to 105 ps
  hung on channel 1's north half-tap, which drove 19 loads (18 branches and a macro branch) over
  138 um, while the four branches of channel 1's south half-tap (four loads) took 28 to 31 ps;
- the half-taps' loads ranged from 4 to 19 (channel 0: 6 and 6, channel 1: 19 and 4, east north:
  5 and 12, east south: 13 and 4);
- a core register's arrival after its tap ranged from 73.4 to 178.4 ps, so one tap alone spread
  its registers by 97 ps (channel 1: 375.9 to 473.2 ps), and its bank, on the slow half-tap, came
  last of all sinks at 483.1 ps.

The tap trim, which balances only the taps' mean register arrivals, cannot see this.

Fix
---

``flow/clock_structure.tcl``: a half with more than eight loads is split into groups of at most
eight by the same bisection as the clusters, each with a half-tap of its own halfway from the tap
to its group. ``flow/clock_trim.tcl``: after the tap trim, each leaf branch's mean sink arrival
(macro clock pins included) is read at SS with placement parasitics, and a branch more than 12 ps
ahead of the latest branch gets ``BUFx4f`` in front of it, as many as its lead takes at 15 ps
each, at most eight, in up to three passes; a macro branch is aimed 15 ps ahead of the latest.

The tool's own lines::

    clock_structure: clk_core_tap_east_north south: 12 loads on 2 half-taps
    clock_structure: clk_core_tap_east_south north: 13 loads on 2 half-taps
    clock_trim: branch pass 0, 115 leaf branches, means 363.8 to 417.0 ps, 103 buffers added
    clock_trim: branch pass 1, 115 leaf branches, means 397.9 to 416.4 ps, 8 buffers added
    clock_trim: branch pass 2, 115 leaf branches, means 401.8 to 416.4 ps, 0 buffers added
    clock_trim: 111 branch trim buffers

Figures
-------

.. list-table::
   :header-rows: 1

   * - Tree database, placement parasitics
     - r27
     - r33
   * - Core skew late / early, func120 at SS (limit 80 ps)
     - 85.1 / 72.6 ps
     - 35.8 / 29.9 ps
   * - Core skew late / early, func120 at FF
     - 64.6 / 53.5 ps
     - 48.1 / 39.3 ps
   * - Core skew late / early, func90 at SS
     - -
     - 35.8 / 29.9 ps
   * - Core insertion, func120 at SS / FF (limit 350 ps)
     - 437.2 / 308.2 ps
     - 424.7 / 302.7 ps (a sampler register)
   * - cfg insertion, func120 at SS (limit 420 ps)
     - 424.4 ps
     - 424.4 ps (unchanged: the cfg tree is not trimmed)
   * - Registers, late at SS: earliest, median, latest
     - 352.0, 412.4, 435.3 ps
     - 388.9, 408.2, 424.7 ps
   * - Banks and tables, late at SS: earliest, median, latest
     - -, 425.3, 437.2 ps
     - 400.5, 406.8, 422.6 ps
   * - Hold repair after the tree, func120 at FF
     - -53.3 ps before, 3,539 cells
     - -38.5 ps before, 3,032 cells
   * - Hold repair after the tree, shift at FF
     - -35.3 ps before, 40 cells
     - -34.3 ps before, 38 cells
   * - Global routing, total overflow (four threads here, fourteen in r27)
     - 23 track units
     - 25 track units, 1,993,675 um

Skew at SS now passes with 44 ps to spare on the tree database and at FF with 32 ps; routing adds
what placement parasitics do not show (r27: 85.1 ps on its tree database, 107.2 ps routed). The
banks come 1.4 ps ahead of the registers at the median, not the 15 ps that the trim aims at: the
macro branches were already within 12 ps of that aim, and the trim only delays. Core insertion
gains 12.5 ps and still misses by 75 ps, as the trunk's floor has it (specification, section Clock
structure, Latency). cfg insertion does not change.
