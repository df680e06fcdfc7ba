r32: the committed flow of run r31 from a clean checkout, SIGNOFF PASS
=====================================================================

Run r32 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 43741c6 with an
empty build folder and an empty home folder, without interruption (08:54 UTC on 2026-12-25 to the
end of the own checks and views at 12:11). Routing and the ECO ran at 14 threads as pinned.
From 09:10 run r34 shared the machine (two routes and two ECOs side by side, a load of up to 25 on
15 cores), so the stage times below are longer than the flow needs alone (run r27: 2 h 13 min to
the end of sign-off).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis
     - 08:56
   * - Floorplan and placement
     - 09:09
   * - Tree step and its hold repair
     - 09:16
   * - Global routing
     - 09:27
   * - Detailed routing
     - 09:54
   * - ECO (every round of commit d99d1c6), finishing and GDS
     - 11:22
   * - Complete sign-off
     - 11:29 to 11:54 (1,477 s)

What the flow gave
------------------

Every stage's lines match run r27's up to the routed database and runs r29 and r31's after it,
figure for figure: the tree step's hold repair added 3,539 cells in func120 and 40 in shift at
FF; the ECO's first extraction read setup -163.9 ps at SS with slew over at 243 pins; after the
reroute and the touch-up route, ``setup -38.2 ps (TNS -69.1 ps)``; after the setup swaps
``setup 0.5 ps``. The flow is repeatable from committed files at its pinned thread counts.

Sign-off
--------

``SIGNOFF PASS lsr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``. Setup +0.5 ps in func120 at SS (``store[0].store_column.select[11]`` to
``store[1].store_column.chain_register.port_register[2].word[203]``, the path of record r31),
+104.0 ps at TT, +158.2 ps at FF; func90 +328.5 ps at SS; shift +638.4 ps at SS. Hold +7.4 ps in
shift at FF, +10.0 ps in the functional modes at FF, +17.3 ps at TT, +30.9 ps at SS. Electrical
(slew, capacitance, fanout) 19 of 19, drc, lvs, routing, ir, power (96.49 mW), gatesim, equiv,
mutants and coverage pass. Cell area 10,044 um2, wire length 1,814,800 um.

Own checks
----------

- Clocks (``check_clocks.py`` with the flow's SPEF): core skew 107.1 ps late and 86.7 ps early in
  func120 at SS, 108.9 / 89.7 ps at FF (limit 80; fails); core insertion 483.1 ps at SS, 360.2 ps
  at FF (limit 350; fails), func90 486.5 / 361.9 ps; cfg insertion 458.5 ps at SS (limit 420;
  fails), 329.5 ps at FF, func90 461.9 / 331.3 ps. SLVT share 9.10% (limit 25%; passes).
- Four-state simulation of the final netlist: every control output known after reset.
- Scan shift: 16 chains shift as described (777 cycles).
- Mode switch with the layout's delays: narrowest mux output phase 489.8 ps against 485.6 ps at
  SS, 492.5 ps against 490.4 ps at FF, 36 switches each way, 160 ``clk_sel`` changes; passes.

The database is run r31's, built in one make: sign-off passes, and the own clock check misses
core skew, core insertion and cfg insertion as r31 did. Record r33 and run r34 take the next
attempt at the skew.
