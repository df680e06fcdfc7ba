r20: clean build with the reworked ECO, SIGNOFF OPEN
====================================================

Run r20 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit b3c8c85 with an
empty build folder, without interruption (16:29 to 19:01 UTC): synthesis to placement in 17
minutes, the tree step and hold repair in 5, global routing in 16, detailed routing in 27, the ECO
in 40 (its reroute 23 min 48 s), finishing in 6, the complete sign-off in 26, then the own checks
and the views. The layout picture of its final database is ``r20-final.png``.

Sign-off
--------

``SIGNOFF OPEN lsr (not signed off): 25 passed; open: slack, electrical``

The first complete sign-off whose every failure is on the pending list. ``goals`` passes with the
die of 504.52 x 203.04 um (``die_area_um2``; r18 failed it at 504.522 um), and ``clocks``, ``drc``,
``lvs``, ``routing``, ``gatesim``, ``equiv``, ``power``, ``ir`` and the rest pass. Open, in
sign-off's words:

- ``setup/func120/SS``: ``-0.32744 ns, core_reset_sync.second_stage/QN to
  store[3].store_column.hit[15]$_SDFF_PP0_/D; 45 of 27373 endpoints miss``; TT -58.4 ps (1).
- ``hold/func120/FF``: ``-0.039408 ns, store[1].store_column.write_slot[1].held_data[195]$_DFF_P_/QN
  to store[1].store_column.bank_slice[2].sram.macro/wd_in[195]; 6 of 27354 endpoints miss``; TT
  -5.1 ps (1).
- ``hold/shift``: ``-0.068343 ns, scan_in[12] to race_guard.port[3].word[151]$_DFF_P_/SI`` at SS
  (4 endpoints), -58.7 ps at TT (4), -57.3 ps at FF (32).
- ``slew``: 998 pins at SS (worst ``_83419_/A`` 1.179 ns), 515 at TT, 243 at FF;
  ``capacitance``: 165 pins (worst ``wire38391/Y`` 57.34 fF against 23.04 fF).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Core skew, func120 / func90 at SS, late
     - 110.3 / 110.3 ps (limit 80); 112.3 ps at FF: FAIL (r18: 93.5)
   * - Core insertion through the mux, SS / FF
     - 488.1 / 362.6 ps (limit 350): FAIL (r18: 480.2 / 350.0)
   * - cfg insertion, SS / FF
     - 471.3 / 340.5 ps (limit 420): FAIL at SS (r18: 417.7)
   * - SLVT share
     - 10.77% (limit 25): PASS
   * - Four-state, scan shift (16 chains, 777 cycles), mode switch with the layout's delays
     - PASS

What went wrong, and why
------------------------

The ECO's first extraction read setup -161.7 ps and slew over at 337 pins. Its repair sessions
inserted 515 slew buffers (margin 30%), 653 hold buffers in func120 and 10 in shift at FF; after
the reroute the extraction read::

    eco: func120 slow before: setup -669.1 ps (TNS -33508.3 ps), hold 23.5 ps (TNS 0.0 ps), slew over at 1039 pins, capacitance over at 165 pins

and the swap round ended at -327.4 ps. The worst path::

     2   48.091  794.768  292.050 1477.054 ^ wire38078/Y (HB1xp67_ASAP7_75t_SL)

``repair_design`` had taken the kit's delay cell HB1xp67 as its buffer on long wires: the ECO
allowed the HB delay cells for the whole session, for the sake of hold repair. The same was true
in run r19 (its capacitance misses were on ``wire36936`` and its neighbours). The delay cells are
now allowed only around ``repair_timing -hold``, and the slew margin is dropped again; run r21
tries that on this run's routed database.

The shift hold misses remain because the flow's timer could not see them (record r19: ICGs with
SE held at 1); the change that holds ``scan_en`` at 0 in the flow's shift sessions came after this
run's commit. Clock skew and both insertions came out worse than in run r18: the ECO's reroute
takes every wire away, the clock nets' too, and routes them again with the signal nets.
