r40: the ECO's second touch-up pass on run r39's database
=========================================================

Run r40 continues run r39 with the ECO of commit 41cc1d8, which adds a second touch-up pass
(``++design:slow:func120 ++hold:fast:func120 ++hold:fast:shift``) ahead of the swap rounds. It
starts from r39's ``5_route_eco_touch_routed.odb`` (the database after the first touch-up route):
``flow/eco_rounds.sh`` of 41cc1d8 with fourteen threads, as the flow pins them, given the second
pass and the four swap rounds alone (from 14:32 UTC on 2026-12-26, beside r39's finishing and
sign-off). Up to that database commit 41cc1d8's flow does what r39's did, so a ``make signoff`` of
41cc1d8 from a clean checkout should give the same lines; that was not run.

The ECO's lines (func120 at SS)::

    eco: func120 slow extracted from .../5_route_eco_touch_routed.odb: setup -140.3 ps (TNS -4405.9 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 28 pins, capacitance over at 0 pins
    eco: func120 slow after repair_design: setup -85.8 ps (TNS -2624.5 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: slew split: 0 buffers
    eco: patch: 0 nets freed at pins without access, 6 nets without wires to route; the other wires stay
    eco: func120 slow extracted from .../5_route_eco_touch2_routed.odb: setup -85.7 ps (TNS -2799.9 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: round 1, 95 failing endpoints, 551 cells swapped, setup -0.4 ps
    eco: round 2, 1 failing endpoints, 9 cells swapped, setup 4.4 ps
    eco: 560 cells swapped to SLVT, SLVT share 12.67% of 65178 cells
    eco: no hold miss within 5.0 ps in shift at fast; database copied unchanged
    eco: no hold miss within 5.0 ps in func120 at fast; database copied unchanged
    eco: func120 slow extracted from .../5_route_eco_holdswap3_func120_fast.odb: setup 4.4 ps (TNS 0.0 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins

The pass's slew repair added or resized one cell (one new net, one net with changed pins), its
func120 hold round two (two and two), its shift hold round none; the detailed route of those six
nets ended with 0 violations after 40 minutes (14:41 to 15:21, sharing the machine with r39's
sign-off). After it the ECO's timer reads slew over the limit at no pin, against 28
after the first touch-up route; in run r39 that timer and sign-off agreed on the slew count at SS
(25 after the swaps in both).

The ECO ended at about 15:40 UTC. The flow's finishing steps and sign-off were then started on its
database (a copy of r39's build folder with the ECO stage's result replaced, and the reuse record of
the ECO stage written for commit 41cc1d8), and stopped when the work had to land, before sign-off had
read it, so slew, output hold and the other checks of this database are not measured. The output
hold in shift at the ``s_axi_rdata`` ports, the clock slew on the bank's gated clock, the die area
and ``test=poweron`` (record r39) are untouched by this pass.
