r29: the ECO with touch-up rounds, on run r27's build folder
============================================================

Run r29 is ``make signoff SIGNOFF_ARGS=--record`` of commit 6362649 in a copy of run r27's
checkout and build folder (06:17 to about 07:50 UTC on 2026-12-25). The reuse record brought
synthesis to detailed routing forward unchanged from r27 (``reuse: route unchanged``), so the
flow ran again from the ECO: its repair rounds and reroute as in r27 (the same lines, figure for
figure, at the same thread count), then the new touch-up rounds against the rerouted block's SPEF
and a detailed route of the nets that they changed alone, then the swap round, finishing, the
complete sign-off, the own checks and the views. It is not a run from a clean checkout.

The touch-up's own lines::

    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -264.4 ps (TNS -544.2 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 22 pins, capacitance over at 1 pins
    eco: func120 slow after repair_design: setup -58.9 ps (TNS -156.0 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 1 pins, capacitance over at 0 pins
    eco: slew split: 1 buffers
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup 0.6 ps (TNS 0.0 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: func120 fast before: setup 246.7 ps (TNS 0.0 ps), hold -36.9 ps (TNS -73.1 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: 48 cells new or resized
    eco: shift fast before: setup 786.2 ps (TNS 0.0 ps), hold 6.7 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: 6 cells new or resized
    eco: patch: 0 nets freed at pins without access, 177 nets without wires to route; the other wires stay
    [INFO DRT-0199]   Number of violations = 0.
    eco: func120 slow extracted from .../5_route_eco_touch_routed.odb: setup -38.2 ps (TNS -69.1 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: round 1, 3 failing endpoints, 28 cells swapped, setup 0.5 ps
    eco: 28 cells swapped to SLVT, SLVT share 9.09% of 64261 cells

With the rerouted wires in its SPEF, ``repair_design`` now saw the hold cells' long output nets
and repaired 21 of the 22 pins over the slew limit itself.

Sign-off
--------

``SIGNOFF FAIL lsr (not signed off): 25 passed; failed: electrical; open: slack; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``

- ``electrical`` fails only on its pending row: ``nothing fails under the pending row
  lsr:electrical: remove the row``. Slew and capacitance are within their limits at every pin, in
  every mode and corner (r27: 20 / 1 / 0 pins over the slew limit at SS / TT / FF).
- ``hold/shift/FF``: ``-1.8e-05 ns, regs.host_wdata[31]$_SDFF_PP0_/QN to
  coef_table.copy[1].table_macro.macro/wd_in[63]; 1 of 27385 endpoints miss``. Every other slack
  item passes: setup at SS +0.5 ps in func120 and +328.5 ps in func90, hold in func120 +10.0 ps at
  FF.

Cause of the hold miss (probe on the same path before and after the touch-up's route, record r28's
databases, which give the same path): the route of the changed nets also rerouted the cfg clock's
root net, ``clk_cfg_root`` to ``clk_cfg_repeater`` (21.7 to 17.2 fF, 43.0 to 33.8 ps of wire at FF),
which no repair had changed; the cfg registers that launch the path were clocked 10 ps earlier and
its slack fell from +11.2 to -0.1 ps. The detailed router's repair iterations reroute existing
wires near the new ones, clock nets included.

Own checks
----------

- Clocks (``check_clocks.py`` with the flow's SPEF), func120: core skew 107.1 ps late and 86.7 ps
  early at SS, 108.9 / 89.7 ps at FF (limit 80); core insertion 483.1 / 360.2 ps (limit 350);
  cfg insertion 458.5 ps at SS (limit 420) and 329.5 ps at FF; func90: insertion 486.5 / 361.9 ps,
  cfg 461.9 / 331.3 ps. SLVT share 9.10%.
- Four-state simulation of the final netlist, scan shift through all 16 chains (777 cycles) and
  the mode switch with the layout's delays (489.8 ps against 485.6 ps at SS, 492.5 ps against
  490.4 ps at FF) pass.
- Views: written by ``make views``; ``make views-compare`` was not run on this build.
