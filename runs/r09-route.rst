r09: hold in func120 alone, global and detailed routing
=======================================================

Run r09 takes the placement and tree of run r08 (commit 9e37502 for the hold step) and
repairs hold once after the tree, at the fast corner in func120's constraints::

   hold_repair: func120 at fast before: hold -72.0 ps, TNS -19996.2 ps
   [INFO RSZ-0046] Found 2344 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4280 hold buffers.
   hold_repair: func120 at fast after: hold 10.0 ps

Stage timer (``scripts/stage_timing.tcl``) in func120:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - after the hold repair, placement
     - -27.6 ps / -0.15 ns
     - (+10.0 ps in the repair's own estimate, clock wires on M5)
   * - global route, global-route parasitics
     - -56.4 ps / -0.48 ns
     - -23.7 ps / -1.1 ns

Global routing (twelve threads) needed nine extra iterations and ended with **no overflow**,
24.3% of the resources used, 1,724,843 um of wire, 66,307 nets, in 9 minutes.

Detailed routing (twelve threads): the first iteration took 48 minutes at 21.8 GB and left
23,994 violations.

On the global-routed database (its netlist written by ``write_verilog``), the project's own
simulations pass: ``scripts/four_state_sim.py`` (every control output known after reset) and
``scripts/scan_shift_sim.py`` (16 chains shift as described, 777 cycles).

Gate-level runs (``signoff run --only gatesim`` with a scratch configuration naming these
netlists): on the synthesized netlist of the RTL before commit 5867cf1 all nine runs failed
from the first random start ("AXI write response without a write" at 31 ns), while the nine
runs on r09's global-routed netlist passed from every start (9 of 18 items, 689 s). With the
AXI responses held low in reset (commit 5867cf1), the synthesized netlist and r09's
global-routed netlist pass 18 of 18, the switch run included (765 s).

Detailed routing: 23,994 violations after the first iteration (48 minutes), 4,990 after the
second (about 40 minutes); the third had begun when this was recorded.
