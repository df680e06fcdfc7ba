r21: the mended ECO on run r20's routed database
================================================

Run r21 runs the ECO of commit 20cc090 (delay cells allowed only around hold repair, no slew
margin, ``scan_en`` held at 0 in the shift sessions) on a scratch copy of run r20's routed
database before its ECO, with ten threads a session (18:27 to 19:30 UTC; the reroute took
33 min 45 s), then the finishing steps and ``signoff run --only
slack,electrical,clocks,routing,goals`` in a copy of r20's build folder. The tree step and the
hold repair after it are r20's: the change to ``flow/hold_repair.tcl`` is not in this run.

What the ECO did
----------------

From the sessions' own lines::

    eco: func120 slow before: setup -161.7 ps (TNS -1812.1 ps), hold 8.1 ps (TNS 0.0 ps), slew over at 337 pins, capacitance over at 0 pins
    [INFO RSZ-0038] Inserted 75 buffers in 102 nets.
    [INFO RSZ-0051] Resized 52 instances: 52 up, 0 up match, 0 down, 0 VT
    eco: func120 fast before: setup 242.5 ps (TNS 0.0 ps), hold -43.2 ps (TNS -611.9 ps)
    [INFO RSZ-0032] Inserted 643 hold buffers.
    eco: shift fast before: setup 792.3 ps (TNS 0.0 ps), hold -36.0 ps (TNS -446.8 ps)
    [INFO RSZ-0032] Inserted 65 hold buffers.
    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -56.3 ps (TNS -186.8 ps), hold 24.8 ps (TNS 0.0 ps), slew over at 125 pins, capacitance over at 0 pins
    eco: round 1, 20 failing endpoints, 81 cells swapped, setup 6.4 ps

Against run r20's ECO on the same database: after the reroute setup -56.3 ps against -669.1 ps,
slew over at 125 pins against 1,039, capacitance over at none against 165; after the swaps
+6.4 ps against -327.4 ps. The shift session, with ``scan_en`` held at 0, found -36.0 ps over
its gated registers where r20's found -2.8 ps.

Sign-off on the result
----------------------

``signoff run --only slack,electrical,clocks,routing,goals``: ``clocks`` and ``routing`` pass;
``goals`` reported ``error`` on both of its items because a partial run measures neither the
bench's throughput nor the die area (``this run measured no figure die_area_um2``), so that
verdict (``SIGNOFF FAIL``) says nothing of the layout. Drc, lvs and the own checks were not run
on this database.

- Setup: met in every mode and corner (r20: -327.4 ps at SS, -58.4 ps at TT).
- Hold: ``-0.038457 ns, store[1].store_column.write_slot[1].held_data[195]$_DFF_P_/QN to
  store[1].store_column.bank_slice[2].sram.macro/wd_in[195]; 6 of 27354 endpoints miss`` at FF
  in func120 (r20: 6, -39.4 ps), -2.2 ps at TT (2); in shift the same path, 7 endpoints at FF
  and 2 at TT, and shift at SS now passes (r20: -68.3 ps at SS, -57.3 ps over 32 endpoints at
  FF).
- Slew: 125 pins at SS (worst ``place33682/A`` 0.506 ns), 72 at TT, 96 at FF (r20: 998, 515,
  243); capacitance passes (r20: 165 pins).

The remaining hold misses are the write slot's data into bank 2 of column 1: repaired before the
reroute to +10 ps by the ECO's estimate, they came back once the block, clock nets included, was
routed again. Keeping the clock nets' wires through the reroute, or a hold round after it, is the
next step; neither has been tried.
