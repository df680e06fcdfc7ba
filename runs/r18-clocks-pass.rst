r18: the clock structure from a clean checkout, clocks pass in sign-off
=======================================================================

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 5dc520b with an
empty build folder, without interruption (10:34 to 11:57 UTC, then the own checks and the views):
synthesis to placement, the tree step, global and detailed routing, the setup ECO, the finishing
steps, the complete sign-off, ``final-clock-check``, ``four-state``, ``scan-shift``,
``mode-switch-sdf`` and ``views``. The layout picture of its final database is
``r18-final.png``.

What the flow gave
------------------

- Tree step (``flow/clock_structure.tcl``, ``flow/clock_trim.tcl``)::

      clock_structure: 1372 gate copies, 76 level buffers, 241 branch buffers
      clock_structure: cfg tap 30 inputs, link tap 818 inputs
      clock_trim: clk_core_tap_channel2 5 buffers, mean arrival 416.9 ps, latest tap 426.0 ps
      clock_trim: 9 buffers

- Hold repair after the tree, func120 only::

      hold_repair: func120 at fast before: hold -41.1 ps, TNS -48895.9 ps
      hold_repair: 3479 cells added; hold cells in the database by master: HB4xp67_ASAP7_75t_R 3479
      hold_repair: func120 at slow before: hold 27.1 ps, TNS 0.0 ps

- Global routing: 2 track units over after ten extra iterations, ``Total wirelength: 1909205 um``.
- Detailed routing: ``[INFO DRT-0199]   Number of violations = 0.``
- ECO: the hold round was off (``ECO_HOLD=0``); the setup round, by threshold-voltage swaps::

      eco: func120 slow at before setup: setup -101.2 ps (TNS -2006.1 ps), hold 1.2 ps (TNS 0.0 ps)
      eco: round 3, 4 failing endpoints, 0 cells swapped, setup -65.9 ps
      eco: 293 cells swapped to SLVT, SLVT share 9.81% of 62971 cells

Sign-off
--------

``SIGNOFF FAIL lsr (not signed off): 23 passed; failed: clocks; open: slack, electrical, goals``

``clocks`` failed only because its pending row no longer failed: clock slew, port skew and the
tree check passed (run r15: clock slew over at 681 pins, ``scan_clk`` port skew 825.7 ps). The row
was removed in commit fbf11b5; sign-off was not run again on this database after that.

Open items, in sign-off's words:

- ``setup/func120/SS``: ``-0.06589 ns (at least 0),
  store[2].store_column.bank_slice[0].sram.macro/rd_out[51] to race_guard.port[3].word[51]$_DFF_P_/D;
  4 of 27374 endpoints miss``. The bank's clock arrives at 0.477 ns (five trim buffers in front of
  channel 2's tap, then a 90 ps macro branch), the race guard's at 0.353 ns: the bank launches
  124 ps after the register that captures, and the read data crosses from column 2 to the east
  region through eight buffers (0.67 ns).
- ``hold/func120/FF``: ``-0.02342 ns, regs.host_wdata[7]$_SDFF_PP0_/QN to
  coef_table.copy[1].table_macro.macro/wd_in[39]; 27 of 27355 endpoints miss``; TT -9.4 ps
  (3 endpoints, race guard scan input); func90 the same.
- ``hold/shift``: -41.7 ps at SS (11 endpoints), -49.0 ps at TT (61), -59.1 ps at FF (177),
  ``output_hold/shift`` -10.8 ps at TT and -21.1 ps at FF. Hold was repaired in func120 only.
- ``slew``: ``329 pins over; worst store[2].store_column.write_slot[1].held_data[33]$_DFF_P_/D
  0.5469 ns (at most 0.32)`` at SS, 93 at TT, 65 at FF. A probe on the final database with its SPEF
  (a one-off session, not kept in the repository) found the 329 pins on 73 nets: placement-repair buffers of
  drive 2 to 6 (BUFx2 to BUFx6f) and x1 scan flops driving 15 to 48 um, no repair having run on
  routed parasitics.
- ``goals``: ``die_area_um2 fail 1.0244e+05 (at most 1.0244e+05)``: the die 504.522 x 203.04 um is
  102,438.15 um2 against 102,438.

Own checks
----------

From the run's log and ``build/checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Core skew, func120, SS / FF
     - 93.5 / 92.4 ps late (limit 80), 78.4 / 78.1 ps early: FAIL
   * - Core insertion through the mux, SS / FF
     - 480.2 / 350.0 ps (limit 350): FAIL at SS
   * - cfg insertion, SS / FF
     - 417.7 / 291.4 ps (limit 420): PASS
   * - SLVT share
     - 9.81% (limit 25): PASS
   * - Four-state
     - every control output known after reset; ``scan_out`` 3,043 samples, none unknown: PASS
   * - Scan shift
     - 16 chains shift as described, 777 cycles: PASS
   * - Mode switch with the layout's delays
     - 72 switches each way; narrowest mux phase 489.5 ps at SS and 492.3 ps at FF against 487.7
       and 491.3 ps; no cfg phase short; no unknown after reset: PASS
   * - Views
     - LEF, pins, Liberty for func120, func90 and shift at SS and FF written; ``views-compare``
       was not run on this database

Figures before and after
------------------------

Against run r15 (stock tree builder): clock slew over at 0 pins (681), ``scan_clk`` port skew within
its limit (825.7 ps), core insertion 480.2 ps at SS (772.7), core skew 93.5 ps (292.5), cfg
insertion 417.7 ps (541.4), setup -65.9 ps (-60.6), hold at FF -23.4 ps over 27 endpoints (-58.6
over 253), shift hold -59.1 ps (-847.1), slew over at 329 pins (232).

Views against the block
-----------------------

``make views-compare`` on this run's views and final database, after the run (two threads a
session): a setup and a hold limit on two ports of each input interface, the latest and earliest
arrival on two ports of each output interface, and the early and late latency of
``cfg_clk_out``, in func120, func90 and shift at SS and FF, the Liberty view timed in a top of its
own against the block's timing with its SPEF. View minus block: input setup limits +0.3 to
+29.3 ps (shift at SS the widest), input hold limits -29.2 to +12.8 ps, earliest output arrivals
+15.1 to +34.0 ps (func90 at SS the widest), latest output arrivals -1.8 to +8.7 ps. The views are
optimistic by up to about 35 ps for hold across the boundary; ``doc/integration.rst`` says so.
