r15: macro clocks by timing, delay cells for hold, clock nets on M2 and up
=========================================================================

Run r15 rebuilds every stage from the committed files, starting from an empty build folder
(``make flow-place`` and on), at the RTL of run r10. Synthesis, floorplan and placement settings are
those of runs r10 to r14. What changed is the tree step (``flow/macro_clocks.tcl``,
``flow/hold_repair.tcl``, ``flow/cts_repair.tcl``, ``flow/cts.mk``) and global routing
(``flow/grt_layers.tcl``, ``flow/route.mk``), and the ECO stage's setup round (``flow/eco.tcl``).
Commits: 7195703 (tree step), 73ed13a (global routing) and the commit that adds this record (ECO).

The kept tree database was built in a scratch copy of the checkout whose files equalled commit
7195703 except for the comment above ``CTS_ARGS`` in ``flow/cts.mk``, and copied into the build
folder; the reuse record of the tree step was then written for the committed file. Global routing
ran three times in the build folder (settings below) and detailed routing once to its end.

Placement
---------

Routability-driven global placement reverted to its iteration 3,763 (overflow 0.194) and inflated
the cells by 196.66% for routability; 57,387 cells after placement, no placement failure. Synthesis,
floorplan and placement took 20 minutes at eight threads.

Tree step
---------

The macros' gates
~~~~~~~~~~~~~~~~~

A macro takes 50 ps of hold on its inputs and gives its read data 218 ps after its clock at every
corner (the kit's views). Run r05's banks, clocked 54 ps after their write-data registers, missed
hold at 4,658 inputs at FF; runs r11 and r13 moved every macro gate ahead of the tree builder's
delay buffers, and the banks then came about 390 ps ahead of the registers that take their read
data (849 hold misses at SS in r13's sign-off). ``flow/macro_clocks.tcl`` now walks each gate up its
branch, buffer by buffer, and reconnects it to the lowest net from which the macro's clock pin comes
at least 80 ps ahead of the earliest register that writes the macro (its address, enables and write
data, found through the logic between them), at SS with placement parasitics in the tree step's
session. Its lines for this run (clock pin before and after, ps at SS):

.. list-table::
   :header-rows: 1

   * - Macro
     - Earliest writer
     - Clock pin before
     - After (nets up)
   * - coefficient table 0 / 1
     - 536.8
     - 620.9 / 624.4
     - 433.2 (8) / 447.3 (8)
   * - store[0] banks 0 to 3
     - 637.0 to 637.9
     - 635.6 to 657.8
     - 544.1 to 554.0 (5 to 6)
   * - store[1] banks 0 to 3
     - 631.9 to 652.4
     - 644.6 to 690.2
     - 548.7 to 566.9 (4 to 8)
   * - store[2] banks 0 to 3
     - 644.1 to 696.7
     - 683.4 to 698.5
     - 552.2 to 615.5 (3 to 8)
   * - store[3] banks 0 to 3
     - 603.7 to 604.4
     - 667.6 to 714.7
     - 508.5 to 524.2 (7 to 10)

Before the move every macro came after or level with its earliest writer, as in run r05. The steps
are coarse (a delay buffer of 25 to 40 ps), so the lead came out at 80 to 110 ps. Twenty-three clock
buffers that drove nothing afterwards were removed.

The net that a gate joins can lie far from it: ``delaybuf_148_clk_a`` at (271, 158) um drives the
gates of store[1] bank 3 and store[2] bank 3 at (193, 2) and (287, 3), and a probe script at TT (not kept in the repository;
placement parasitics, clock wires on M5) reads 285.6 and 255.8 ps of slew at their clock pins. The
clock check later put those two banks, and store[2] bank 1, at 679 to 690 ps at SS, after their
writers, where the tree step's own estimate had 564 to 615 ps. The script does not weigh the
distance.

Two trees, one placement
~~~~~~~~~~~~~~~~~~~~~~~~

Both trees were built on the same placed database with the new ``macro_clocks.tcl``, repaired for
slew and capacitance (``repair_design`` in ``flow/cts_repair.tcl``: 43 slew and 9 capacitance
violations, 147 buffers) and repaired for hold at FF and then at SS with the kit's HB delay cells
allowed (``flow/hold_repair.tcl``). Stage timer (``scripts/stage_timing.tcl``, func120, placement
parasitics, the platform's clock-wire resistance):

.. list-table::
   :header-rows: 1

   * - Figure
     - Latency balancing (kept)
     - ``-no_insertion_delay`` (run r14's setting)
   * - Hold cells at FF / SS
     - 2,223 / 0 (all HB4xp67)
     - 2,532 / 1,464
   * - Setup at SS, WNS / TNS
     - -91.2 ps / -1.05 ns
     - -259.8 ps / -7.15 ns
   * - Hold at SS, WNS / TNS
     - -18.0 ps / -0.05 ns
     - -110.0 ps / -41.7 ns
   * - Hold at FF, WNS / TNS
     - -125.0 ps / -33.6 ns
     - -104.3 ps / -58.3 ns

The stage timer estimates clock wires at the platform's resistance; the hold repair, with them on
M5, reads +10.0 ps at FF after its repair. Run r11's tree needed 2,700 hold buffers at FF (no
delay cells). The balanced tree is kept (``flow/cts.mk``).

Worst setup at SS on the kept tree: the coefficient tables' gate enables (-91.2 and -60.1 ps). The
enable comes from the cfg registers (``regs.host_entry``) through two HB4xp67 cells that the hold
repair at FF put there (119.9 and 132.6 ps at SS), and the tables' gates are now clocked about 100 ps
earlier. Then column 1's chain registers (-56.3 ps).

Own clock check on the tree database (``scripts/check_clocks.py``, func120, placement parasitics,
clock wires on M5):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - r11's tree, SS / FF
     - Limit
   * - Core skew (late)
     - 233.9 ps
     - 151.6 ps
     - 381.9 / 273.2 ps
     - 80 ps
   * - Core insertion
     - 747.0 ps
     - 494.3 ps
     - 786.0 / 559.1 ps
     - 350 ps
   * - cfg insertion
     - 556.0 ps
     - 337.3 ps
     - 556.4 / 337.3 ps
     - 420 ps
   * - SLVT share
     - 10.64%
     -
     - 9.92%
     - 25%

Registers at SS: 983 arrive in 600 to 650 ps, 4,068 in 650 to 700 and 1,387 in 700 to 750; the
macros at 513 to 690 ps.

Clock slew on the tree database at TT (a probe script not kept in the repository, placement parasitics): 1,008 of 10,910 clock
pins over 60 ps. Besides the two bank gates above, the leaf nets of the link FIFO's entry gates
(6 to 13 registers a leaf buffer, 110 to 176 ps) and one leaf of the packer's ring slots (13
registers, 194.5 ps).

Global routing
--------------

The flow's step first ran as in run r14 (clock nets on M4 to M7 as the platform sets them, with the
tree builder's non-default rule of double spacing on 362 clock nets; the router's pin access ahead
of it; 25 extra iterations). Gcells over in its congestion reports: 272, 59, 53 and 45 after 5, 10,
15 and 20 extra iterations (371, 114, 93 and 82 track units), on the banks' pin edges at x = 195,
290 and 384 um; the final report read 146 track units over and 2,086,699 um. The stage timer on that
database (func120 at SS, global-route parasitics) read setup **-947.7 ps** (TNS -78.9 ns) and hold
-550.8 ps. On the worst path a BUFx2 (``place25422``) drives one OR3x1 90 um away in the same row,
but the net's route guides run about 614 um over M2 to M7 (86.1 fF, 1,001.7 ps in the OR3x1): the
router's extra iterations had moved nets off the crowded gcells onto long detours. This explains run
r14's routed timing as well (148 track units over after 25 iterations, -778.3 ps). Detailed
routing was started on it and stopped.

Trials on the same tree database (a probe script not kept in the repository: the flow's layer adjustments, ``global_route
-allow_congestion``, then the stage timer's figures; nets of two to four pins over 20 um compared
by guide length against half perimeter):

.. list-table::
   :header-rows: 1

   * - Trial
     - Track units over
     - Wire (um)
     - Setup at SS, WNS / TNS
     - Nets over 3x
   * - Flow: clock nets M4 to M7 with the rule, pin access, 25 iterations
     - 146
     - 2,086,699
     - -947.7 ps / -78.9 ns
     - (not counted)
   * - Flow: as above without pin access, 10 iterations
     - 126
     - 2,019,541
     - -472.6 ps / -32.6 ns
     -
   * - Flow: as above, rule taken off
     - 59
     - 1,917,806
     - (not timed)
     -
   * - Probe: no clock nets known (no constraints), no iteration
     - 9,040
     - 1,815,511
     - -143.2 ps / -2.07 ns
     - 0
   * - Probe: no clock nets known, 10 iterations
     - 2
     - 1,917,841
     - -194.5 ps / -11.1 ns
     - 10
   * - Probe: clock nets M2 to M7 with the rule, 10 iterations
     - 8
     - (not read)
     - -217.4 ps / -10.5 ns
     - 9

The platform keeps clock nets on M4 and above; the banks block M1 to M4 and every bank pin is an M4
stub at the bank's edge, so the clock nets crowd those edges. ``flow/grt_layers.tcl`` now lets clock
nets use M2 to M7, takes the non-default rule off them, and leaves out the pin access ahead of
global routing (every trial that cleared ran without it; it was not tried alone with the clock
layers changed). ``flow/route.mk`` gives ten extra iterations.

The step with these settings: **3 track units over** (M5 1, M6 2) after ten extra iterations,
26.56% of the resources, 1,922,153 um; the router took 652 s. Stage timer, func120, global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Worst setup endpoint
   * - SS
     - -169.6 ps / -8.06 ns
     - -32.8 ps / -0.39 ns
     - ``store[1].store_column.chain_register.port_register[0].word[188]``, then the coefficient
       table's gate enable (-157.6 ps)

(r13 at the same stage: setup -102.3 ps, TNS -2.14 ns; hold at SS -96.0 ps, TNS -27.3 ns.)

Detailed routing
----------------

Fourteen threads, eight iterations at most, on the global route above (3 track units over):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it (r15)
     - Minutes (r15)
     - Violations after it (r13)
   * - 0
     - 28,827
     - 14.0
     - 33,542
   * - 1
     - 4,821
     - 15.8
     - 5,060
   * - 2
     - 3,027
     - 6.7
     - 3,263
   * - 3
     - 83
     - 2.7
     - 143
   * - 4
     - 14
     - 0.6
     - 5
   * - 5, 6 (guide tiles)
     - 11, 11
     - 0.6
     - 1, 1
   * - 7 (stubborn tiles)
     - 0
     - 0.9
     - 0

Detailed routing took 41 min 21 s (the step 44 min with pin access), 29.8 GB at its peak; r13 took
1 h 46 min and r14 2 h 18 min.

Timing ECO (setup round)
------------------------

The routed database extracted with OpenRCX, func120 at SS: setup **-186.7 ps** (TNS -9.87 ns),
hold -10.6 ps (TNS -32.9 ps) before the round (r13: -137.7 ps, TNS -3.41 ns; hold -116.6 ps).
Rounds of threshold-voltage swaps: 1,232 cells (257 failing endpoints), 29 (17), none (10): 1,261
cells to SLVT, SLVT share 12.66% of 62,281 cells, setup **-60.6 ps** (TNS -0.25 ns, 10 endpoints
with no cell left to swap), hold -10.4 ps.

The first sign-off of this database (``signoff run``, below) failed drc and routing with 27,750 M2
minimum-area and 27,963 V1 enclosure markers, where the detailed router had ended with none. Its
note: the database holds no patch wire, since OpenRCX's extraction drops them from the database in
memory, and the setup round had written the database from its extracting session. The round now
writes its swaps to a list and applies them in a session of its own to the routed database as read
(``flow/eco.tcl``, ``ECO_KIND=apply``): the same 1,261 swaps, patch wires kept. A round without
violations now copies the database instead of writing it from the extracting session.
``flow/Makefile`` runs the ECO stage again when ``flow/eco.tcl`` is newer than its mark.

Finishing and sign-off
----------------------

``make flow-final`` (fill, final report, GDS merge) took about 10 minutes. The complete sign-off
(``signoff run signoff/lsr.toml``) ran three times on this run's final databases:

1. On the database whose setup round had been written from its extracting session: SIGNOFF FAIL.
   drc failed (M2.S.6 521, M3.S.6 2,750, V1.M2.EN.2 27,963 and V1.S.3 9 markers) and lvs failed
   (``gds/wires``: 9 M2 wires of the database missing from the GDS, at the die's east and west
   edges); the routing check listed 27,750 M2 minimum-area and 979 to 5,921 corner-spacing markers a
   layer. Cause and fix under Timing ECO above.
2. On the database with the swaps applied to the routed database as read (same swaps, same timing
   figures): drc, lvs and every routing rule pass; SIGNOFF FAIL only because the pending row for
   routing no longer matched a failure ("nothing fails under the pending row lsr:routing: remove
   the row"). The row is removed.
3. The same database once more with the row removed: **SIGNOFF OPEN** (25 groups passed; open:
   slack, clocks, electrical; its figures, written to ``runs/signoff.csv``, equal those below).

Figures of the second and third runs (timing is sign-off's, OpenSTA with OpenRCX parasitics per corner):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, func120 at SS
     - -60.6 ps, 10 of 26,004 endpoints, TNS -0.25 ns (column 1's chain registers); func90 meets
   * - Hold, func120 and func90, SS / TT / FF
     - -10.4 / -25.6 / -58.6 ps (5 / 98 / 253 endpoints); worst at FF the packer's write data to
       ``store[1]``'s write slot 1
   * - Hold, shift, SS / TT / FF
     - -847.1 / -673.7 / -591.5 ps (177 / 272 / 403 endpoints), from ``scan_in[15]`` to
       ``regs.status_flags[2]``; output hold at ``scan_out`` -107.7 ps at SS
   * - Clock slew at TT
     - 194.7 ps at ``packer.pair[40]`` (limit 60), 681 of 10,776 clock pins over
   * - Port skew
     - clk_core 53.7 ps at FF (limit 49.3, 2 of 33 port registers, ``sampler.pix_hsync``); scan_clk
       825.7 ps at SS (limit 500, 92 of 217, the cfg registers at 1.433 ns against a mean of 0.607)
   * - Slew (electrical)
     - 232 pins over at SS, 84 at TT, 58 at FF (worst ``_49923_/A2`` 0.583 ns, limit 0.32);
       capacitance passes
   * - drc / lvs / routing
     - pass (215 windows judged; 93,826 markers in 17 rules that stock blocks break too not judged)
   * - IR drop, power
     - 1.84% (12.9 mV); 96.7 mW, 82.0 mW of it in the macros
   * - Wire
     - 1,757,570 um (M2 280,294; M3 423,494; M4 300,847; M5 285,355; M6 346,612; M7 120,969)

Own checks on the final database
--------------------------------

Clock check (``make final-clock-check``, final SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - func120 SS
     - func120 FF
     - func90 SS
     - func90 FF
     - Limit
   * - Core skew (late / early)
     - 292.5 / 248.2 ps
     - 225.7 / 193.8 ps
     - 292.5 / 248.2 ps
     - 225.7 / 193.8 ps
     - 80 ps
   * - Core insertion
     - 772.7 ps
     - 544.1 ps
     - 767.5 ps
     - 541.7 ps
     - 350 ps
   * - cfg insertion
     - 541.4 ps
     - 345.3 ps
     - 536.2 ps
     - 342.9 ps
     - 420 ps
   * - SLVT share
     - 12.66%
     -
     -
     -
     - 25%

Run r13 read core skew 392.3 / 282.6 ps and insertion 746.8 / 535.3 ps at SS / FF. The skew fell;
the insertion grew by 26 ps at SS, with clock wires now also on M2 and M3.

- Four-state simulation (``make four-state``): every control output known after reset.
- Scan shift (``make scan-shift``): all 16 chains shift as described, 777 cycles.
- Mode switch with the layout's delays (``make mode-switch-sdf``): pass at both corners; narrowest
  mux output phase 485.9 ps high and 500.1 ps low at SS (limit 482.3 ps), 490.1 and 495.9 ps at FF
  (limit 487.4 ps); 36 switches each way, 69 of 69 settle points on the selected source.
- Views (``make views``): GDS, LEF, netlist, SPEF, the three modes' SDC, the pin order, and
  Liberty for func120 at SS and at FF, each in a session of its own.

Layout picture: ``r15-final.png`` (``make layout-image``).
