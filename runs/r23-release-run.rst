r23: clean build of the mended flow, SIGNOFF OPEN (release 1.0)
================================================================

Run r23 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 949750c with an
empty build folder, without interruption (21:17 to 00:10 UTC, 2 h 53 min): synthesis to
placement in 21 minutes, the tree step and hold repair in 8, global routing in 15, detailed
routing in 29, the ECO in 47 (its reroute 30 min), finishing in 8, the complete sign-off in 27,
then the own checks and the views. Other runs shared the machine for most of it. It is the first
complete run of the flow mended after run r20 (commits 20cc090, 547b452, 949750c): the tree
step's hold repair with ``scan_en`` held at 0 in shift, the ECO's delay cells only around hold
repair, and its repair rounds reading the SPEF without the nets that earlier rounds changed. Its
layout picture is ``r23-final.png``.

Sign-off
--------

``SIGNOFF OPEN lsr (not signed off): 25 passed; open: slack, electrical; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``

``goals``, ``clocks``, ``drc``, ``lvs``, ``routing``, ``gatesim``, ``equiv``, ``power``, ``ir``,
``mutants`` and the rest pass. Open, in sign-off's words:

- ``hold/shift/FF``: ``-0.012061 ns, s_axi_wdata[22] to axi_slave.access_wdata[22]$_SDFFE_PP0P_/D;
  17 of 27385 endpoints miss, by 0.152 ns in all``. Every other one of the 63 slack items passes:
  setup in every mode and corner, and hold in func120 and func90 at SS, TT and FF.
- ``slew``: 92 pins at SS (worst ``place33682/A`` 0.5059 ns, then ``hold38129/Y`` 0.4782 ns),
  46 at TT, 49 at FF; ``capacitance``: one pin, ``hold38129/Y`` 29.11 fF against 23.04 fF.

Against run r20 (commit b3c8c85): setup from -327.4 ps to met; hold in the functional modes from
-39.4 ps at FF (6 endpoints) to met; shift hold from -68.3 / -58.7 / -57.3 ps at SS / TT / FF to
met / met / -12.1 ps; slew from 998 / 515 / 243 pins to 92 / 46 / 49; capacitance from 165 pins
to one.

The shift miss: in shift the host inputs' budget is referenced to a core register's clock pin
(``coord.du_dx[5]``, 245.6 ps), and the AXI slave's cfg registers, behind the divider's test
select and the cfg tree, capture 37.3 ps later (282.9 ps), so the path from the port needs more
delay than its cells give (39 ps). The ECO's shift session at FF read the path met, because it
read its SDC before the SPEF: the SDC places the port budgets at the clock's mean arrival
(``at_mean_arrival``) when it is read, and without parasitics that put the inputs' budget at
270.0 ps where sign-off, which reads its SPEF first, put it at 245.6 ps (a probe on r23's final
database with sign-off's FF SPEF, found after the run; mended in the commits after release 1.0). The slew misses are long two-pin nets on M2 and M3 and the scan-enable tree (see the
known weaknesses, Timing ECO); ``hold38129`` is a hold delay cell of the ECO that drives a long
wire.

The ECO's own lines::

    eco: func120 slow before: setup -188.9 ps (TNS -3107.0 ps), hold 9.4 ps (TNS 0.0 ps), slew over at 278 pins, capacitance over at 0 pins
    [INFO RSZ-0038] Inserted 62 buffers in 100 nets.
    eco: func120 fast before: setup 209.1 ps (TNS 0.0 ps), hold -61.4 ps (TNS -1286.3 ps), slew over at 57 pins, capacitance over at 0 pins
    [INFO RSZ-0032] Inserted 678 hold buffers.
    eco: shift fast before: setup 786.9 ps (TNS 0.0 ps), hold -36.4 ps (TNS -61.5 ps), slew over at 57 pins, capacitance over at 0 pins
    [INFO RSZ-0032] Inserted 44 hold buffers.
    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -62.8 ps (TNS -570.8 ps), hold 30.1 ps (TNS 0.0 ps), slew over at 92 pins, capacitance over at 1 pins
    eco: round 1, 40 failing endpoints, 129 cells swapped, setup 2.0 ps

After the tree: ``hold_repair: func120 at fast before: hold -53.3 ps``, 3,557 HB4xp67 cells;
``shift at fast before: hold -22.1 ps``, 31 more (the shift session with ``scan_en`` at 0 ran for
the first time here). Global routing ended at 27 track units over its capacity (3 horizontal,
1 vertical at the worst gcell), 1,992,908 um; the router's reroute ended with 0 violations.

Own checks
----------

From ``make -k final-clock-check four-state scan-shift mode-switch-sdf views`` at the end of the
run:

- Clocks (``check_clocks.py`` with the flow's SPEF), func120: core skew 108.3 ps at SS and
  105.1 ps at FF (limit 80), core insertion 490.9 / 366.5 ps (limit 350), cfg insertion
  497.0 ps at SS (limit 420; fails) and 364.2 ps at FF; func90: 108.3 / 105.1 ps, 493.9 /
  368.1 ps, 500.0 / 365.7 ps. SLVT share 9.28% (limit 25%).
- Four-state simulation of the final netlist: every control output known after reset.
- Scan shift: 16 chains shift as described (777 cycles).
- Mode switch with the layout's delays: at SS the narrowest mux phase is 489.8 ps against a limit
  of 485.9 ps, at FF 492.5 ps against 490.6 ps; 36 switches each way, 69 of 69 settle points on
  the selected source.
- Views: written by ``make views`` into ``build/views/``: GDS, LEF, netlist, SPEF, the three
  modes' SDC, Liberty for func120, func90 and shift at SS and at FF (each in a session of its
  own), pin order and scan chains. ``make views-compare``, run on this build after the
  run (00:17 to 00:26 UTC): input setup limits at most 1.8 ps optimistic, input hold limits up to
  28.5 ps optimistic (``scan_in[5]``, shift at SS), earliest output arrivals up to 33.0 ps late
  (``s_axi_rdata[12]``, func90 at SS), latest arrivals from 1.8 ps early to 8.5 ps late (96 port figures).

``make signoff`` ends with status 2: its own checks run with ``make -k``, and the clock check
fails on skew and insertion as above.

Compared with r20, skew is 2 ps better, core insertion 2.8 ps lower, and cfg insertion 25.7 ps
worse at SS; the ECO still routes the clock nets again.
