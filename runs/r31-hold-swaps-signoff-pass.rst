r31: hold swaps on run r29's ECO result, SIGNOFF PASS
=====================================================

Run r31 takes run r29's ECO result (``5_route.odb`` after its setup swaps) in a copy of r29's
checkout and build folder, with commit f1b97f6's ``flow/eco.tcl`` and ``flow/eco_rounds.sh``, and
runs the swap rounds that the flow has had since then (07:41 to 07:47 UTC on 2026-12-25, 14
threads): hold swaps in shift and in func120 at FF, then setup swaps at SS. Then the flow's
finishing steps and GDS (the platform flow's ``do-finish`` and ``do-gds`` on that build folder,
07:47 to 07:55), the complete sign-off (07:55 to 08:12) and the own checks. The committed flow
(commit d99d1c6) runs the same sessions in the same order after r29's ECO; no single ``make``
from a clean checkout has built this database yet. Its layout picture is
``r31-final.png``.

The ECO's own lines::

    eco: shift fast extracted from .../5_route_r29.odb: setup 786.2 ps (TNS 0.0 ps), hold -1.1 ps (TNS -1.2 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: hold swap round 1, 4 endpoints within 5.0 ps of a miss, 6 cells one step slower, hold 7.4 ps
    eco: shift fast after: setup 786.2 ps (TNS 0.0 ps), hold 7.4 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: no hold miss within 5.0 ps in func120 at fast; database copied unchanged
    eco: func120 slow before: setup 0.5 ps (TNS 0.0 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: no setup violation in func120 at slow; database copied unchanged

The six cells, all buffers on the host write data to the coefficient table, went from LVT to RVT
(``place25706``, ``place25705``, ``place25685``, ``place25684``, ``place25717``, ``place25665``).

Sign-off
--------

``SIGNOFF PASS lsr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``, with the pending rows for slack and electrical removed (only the own clock check's rows
remain). Slack: setup +0.5 ps at SS in func120 (+104.0 at TT, +158.2 at FF; func90 +328.5 ps at
SS; shift +638.4 ps), hold +7.4 ps in shift at FF (r29: -0.018 ps), +10.0 ps in func120 and func90
at FF, +17.3 ps at TT and +30.9 ps at SS. Slew and capacitance within their limits at every pin.
drc, lvs, routing (0 router violations), gatesim, equiv, ir (1.18%), power (96.5 mW), mutants,
coverage and the rest pass.

Own checks
----------

- Clocks (``check_clocks.py`` with the flow's SPEF), func120: core skew 107.1 ps late and 86.7 ps
  early at SS, 108.9 / 89.7 ps at FF (limit 80; fails); core insertion 483.1 / 360.2 ps (limit
  350; fails); cfg insertion 458.5 ps at SS (limit 420; fails) and 329.5 ps at FF; func90:
  insertion 486.5 / 361.9 ps, cfg 461.9 / 331.3 ps. SLVT share 9.10% (limit 25%; passes).
- Four-state simulation of the final netlist: every control output known after reset.
- Scan shift: 16 chains shift as described (777 cycles).
- Mode switch with the layout's delays: 489.8 ps against 485.6 ps at SS, 492.5 ps against
  490.4 ps at FF; every mux output phase wide enough.

Setup at SS has 0.5 ps of room, on ``store[0].store_column.select[11]`` to
``store[1].store_column.chain_register.port_register[2].word[203]`` (sign-off's SS report): a
select register of column 0, clocked at 423.9 ps through channel 1's tap, drives its path through
two buffers of 27 and 34 loads and reaches a chain register clocked at 381.8 ps (1.368 ns less the period)
through channel 3's tap, so the tree's skew between the taps takes 42 ps of the cycle. r27's bank
read path to the race guard is no longer the worst.
