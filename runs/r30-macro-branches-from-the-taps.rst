r30: macro branches from the taps, judged at the tree database
==============================================================

Run r30 is a probe in a scratch copy of run r27's build folder (06:38 to 06:44 UTC on 2026-12-25;
synthesis, floorplan and placement brought forward from r27 unchanged): the tree step of commit
36cd4c6, in which each bank's macro branch hangs on its tap instead of a half-tap and its buffer
sits one row from the tap toward its gates instead of at the gates (``flow/clock_structure.tcl``),
then the hold repair after the tree. It was judged on the tree database with placement
parasitics (``scripts/check_clocks.py``, func120 at SS, ``--arrivals``) against r27's tree
database read the same way. It was not routed.

Cause: on r27's final database the banks' clock pins, and so their gates and their branch buffers,
lie at the die's north and south edges; hung on the half-taps, each macro branch was its
half-tap's farthest load (column 2's north half-tap net: 135.0 um half-perimeter, the branch 75 um
from its driver), and after routing column 1's bank came 107 ps after the column's chain register
and column 2's bank 82 ps after a race-guard register (record r27).

.. list-table::
   :header-rows: 1

   * - Tree database, func120 at SS, placement parasitics
     - r27
     - r30
   * - Banks and tables, early arrival: median, latest
     - 367.9 ps, 377.4 ps
     - 341.6 ps, 352.8 ps
   * - Banks and tables, late arrival: median, latest
     - 425.3 ps, 437.2 ps
     - 394.0 ps, 407.0 ps
   * - Registers, late arrival: earliest, median, latest
     - 352.0, 412.4, 435.3 ps
     - 345.8, 411.6, 435.3 ps
   * - Core skew late / early (limit 80 ps)
     - 85.1 / 72.6 ps
     - 89.6 / 74.4 ps
   * - Core insertion (limit 350 ps)
     - 437.2 ps (a bank)
     - 435.3 ps (a sampler register)
   * - cfg insertion (limit 420 ps)
     - 424.4 ps
     - 424.4 ps
   * - Hold repair after the tree, func120 at FF
     - -53.3 ps before, 3,539 cells
     - -31.1 ps before, 2,837 cells
   * - Hold repair after the tree, shift at FF
     - -35.3 ps before, 40 cells
     - -31.6 ps before, 37 cells

The banks now come ahead of the registers, as the plan has them (17.6 ps at the median of the
late arrivals), and the latest bank is 30 ps earlier, which is more than the 3.1 ps by which
r27's bank read path to the race guard missed setup. Core skew grows by 4.4 ps: without the macro
branch on it, channel 1's north half-tap is faster, and its chain register, the earliest sink,
comes 6 ps earlier; the registers alone spread 83 to 90 ps in both trees, so the skew limit is
missed between taps and regions, not by the banks. Whether routing keeps the banks' lead was not
measured: no run has routed this tree. The change was taken out of the flow again (commit
after f1b97f6), so that the committed flow is the one that run r31's database came from; the
tree step's code of commit 36cd4c6 is where it stands for a later run.
