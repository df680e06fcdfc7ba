r13: first detailed route, GDS and complete sign-off
====================================================

Run r13 takes run r11's tree database (run r10's placement, the macro gates clocked ahead of every
delay buffer, 2,700 hold buffers) through global routing, detailed routing, the finishing steps and
the complete sign-off, at commit e29882f for the flow and the RTL of run r10.

Global routing
--------------

Fourteen threads, ten extra iterations (``flow/route.mk``), the flow's layer settings (M2 and M3
0.25, M4 0.05, M5 to M7 0.15). After nine extra iterations the router took the non-default rule
off one clock net (GRT-0273, ``clknet_0`` of a chain-register port word clock) and ran seven more
extra iterations; then **no overflow**, 26.2% of the resources, 1,895,090 um of wire, 67,154 nets,
28 minutes of routing (33 minutes for the step). Overflow in the congestion report after five
extra iterations: 253 gcells, as in run r11 with the same settings. The step's closing incremental
routes now take ``-allow_congestion`` as its first route does (``flow/grt_layers.tcl``); with no
overflow left they did not need it. Antenna repair after global routing: no violation.

Stage timer (``scripts/stage_timing.tcl``, global-route parasitics, func120):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Worst hold endpoint
   * - SS
     - -102.3 ps / -2.14 ns
     - -96.0 ps / -27.3 ns
     - ``race_guard.port[1].word[67]`` (read data from a bank)
   * - FF
     - +190.7 ps / 0
     - -46.4 ps / -6.24 ns
     - ``store[1].store_column.bank_slice[1].sram.macro/wd_in[63]``

Worst setup at SS: ``store[1].store_column.chain_register.port_register[0].word[95]`` (-102.3 ps),
then the coefficient tables' gate enables (-93.9 and -85.0 ps). Hold was repaired after the tree
at FF alone; at SS the banks' read data, launched about 380 ps before the registers that take it
are clocked (the tree's skew, record r11), misses hold by up to 96 ps. The macro models have one
timing view for both corners, so their clock-to-output does not grow at SS while the skew does.

Clock arrivals at the core registers (clk_core sinks, global-route parasitics, func120 at SS, a
probe on the global-routed database): 6,456 registers and macros, of which 2 arrive in 150 to
450 ps, 20 in 450 to 600 ps (the 16 banks among them, at 350 to 450 ps), 659 in 600 to 650, 2,274 in
650 to 700, 2,656 in 700 to 750 and 878 in 750 to 800 ps. The registers' own spread is about
200 ps and their insertion about 700 ps; the banks lead them by about 300 ps. Most late registers
are the store columns' write slots (2,124) and chain registers (1,036) and the race guard's words
(1,024), the banks' neighbours on both sides of their data.

Detailed routing
----------------

Fourteen threads, eight iterations at most (``flow/route.mk``), no antenna rounds after it:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 33,542
     - 28.1
   * - 1
     - 5,060
     - 36.6
   * - 2
     - 3,263
     - 23.3
   * - 3
     - 143
     - 13.9
   * - 4
     - 5
     - 3.5
   * - 5, 6 (guide tiles)
     - 1, 1
     - 0.1
   * - 7 (stubborn tiles)
     - 0
     - 0.3

Routing took 1 h 46 min (the step 1 h 50 min with pin access), 33.1 GB at its peak. The router's
antenna check after it found no net or pin violation. Run r09's detailed routing (r08's placement,
twelve threads) had needed 48 and about 40 minutes for its first two iterations and left 23,994
and 4,990 violations.

Timing ECO
----------

Neither round ran. The setup round (threshold-voltage swaps in func120 at SS) extracted the routed
database (OpenRCX, the platform's rules) and read setup -137.7 ps (TNS -3.41 ns, 101 endpoints) and
hold -116.6 ps (TNS -38.65 ns) at SS; OpenROAD then stopped on signal 11 in its first swap
(``dbInst::swapMaster`` calling the global router's callback ``GlobalRouter::addDirtyNet``). The
flow now leaves both rounds out by default (``ECO_HOLD`` and ``ECO_SETUP`` in ``flow/Makefile``),
and 5_route.odb is the routed database as it stands.

Finishing
---------

``make flow-final`` (the flow's fill, final report and GDS merge): 14 minutes. The final database
has 63,594 placed cells besides fill and 10,137 taps (sign-off's count; 10,776 registers,
1,896 clock buffers, 699 clock inverters, 134 clock gates, 14,510 repair buffers), 9,703.6 um2 of
cells and 45,410.3 um2 of macros on a core of 100,914.5 um2. The flow's own IR report reads a worst
drop of 6.11 mV (0.97%).

Own checks on the final database
--------------------------------

Clock check (``make final-clock-check``, ``scripts/check_clocks.py`` with the final SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - func120 SS
     - func120 FF
     - func90 SS
     - func90 FF
     - Limit
   * - core skew, late
     - 392.3 ps
     - 282.6 ps
     - 392.3 ps
     - 282.6 ps
     - 80 ps
   * - core insertion
     - 746.8 ps
     - 535.3 ps
     - 740.4 ps
     - 532.2 ps
     - 350 ps
   * - cfg insertion
     - 490.9 ps
     - 301.5 ps
     - 484.5 ps
     - 298.4 ps
     - 420 ps
   * - SLVT share
     - 9.92%
     -
     -
     -
     - 25% at most

Earliest core sink: ``store[3].store_column.bank_slice[3].sram.macro/clk`` (354.5 ps at SS);
latest: ``packer.pair[23]`` (746.8 ps). Utilization over the core: 54.61% with macros.

- Four-state simulation (``make four-state``, Icarus, final netlist): every control output known
  after reset.
- Scan shift (``make scan-shift``, final database): all 16 chains shift as described (777 cycles).
- Hand-off views (``make views``): GDS, LEF abstract, Liberty for func120 at SS and at FF (a
  session each, from the mode's SDC without the clock ports' driving cell), netlist, SPEF, the
  three modes' SDC and the pin order. The first attempt stopped: the script's pattern for the
  clock ports' ``set_driving_cell`` used ``\b``, which Tcl reads as a backspace, so it found no
  line and failed as written; with ``\y`` it found the line and wrote every view.
- Layout picture: ``r13-final.png`` (banks blue, flip-flops orange, clock cells red, other cells
  green).

Timing of the routed database, from sign-off's slack check (OpenRCX parasitics of the final
layout):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func120
     - -137.7 / +68.8 / +189.3
     - -116.6 / -42.0 / -61.3
   * - func90
     - +134.2 / +324.4 / +423.5
     - -116.6 / -42.0 / -61.3
   * - shift
     - +134.2 / +324.4 / +423.5
     - -792.0 / -616.9 / -535.6

Setup at SS in func120: 101 of 26,004 endpoints, TNS -3.41 ns, worst
``store[0].store_column.select[10]`` to ``store[1].store_column.chain_register.port_register[2].word[205]``.
Hold at SS: 849 endpoints (TNS -38.65 ns), worst ``store[3]...bank_slice[3].sram.macro/rd_out[165]``
to ``race_guard.port[1].word[165]``; at FF 334 endpoints, worst a bank's ``wd_in[54]`` from its
write slot. Shift hold: 1,024 endpoints at SS, worst ``scan_in[15]`` to
``regs.status_flags[2]/SI`` (the flow repairs hold in func120 only).

Complete sign-off
-----------------

First run: ``signoff run signoff/lsr.toml -j 10`` on the final database, 53 minutes (drc the last
check, at 3,198 s). Verdict SIGNOFF FAIL. Passed: lock, design, bench, coverage, mutants. Sixteen
checks (gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir,
drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals) failed on one item each, and that
item was the same in every one: nothing failed any more under their rows in ``signoff/pending``,
which dated from before routing. Open against their rows: routing (one M4 corner-spacing violation,
``net32848`` beside ``store[2].store_column.bank_slice[0].sram.read_data[214]`` at 270.405,
151.764 um), slack, clocks and electrical (figures above and in ``signoff/pending``). The record
check erred: ``runs/signoff.csv`` had no row for the block. Not applicable: frozen, rebuilt,
levels, faults.

Figures from that run: 46,446 logic cells (of 96,000 planned), 10,776 registers, 1,727,111 um of
routed wire and 909,761 vias, 96.1 mW (82.0 mW in the macros, 6.9 mW clock) at sign-off's power
corner, IR drop 1.82% (12.8 mV), no DRC violation in the 215 of 1,071 windows that the deck ran
on (94,594 markers in 17 rules that stock blocks break too are not judged), LVS by tracing metal
and vias to the cells' pins (the kit has no device deck; the banks are black boxes), coverage
99.7% of lines and 98.3% of branches, mutants 90% (100% in control logic). The equivalence and
RTL checks compared with ``scan_en = 0`` only; 90 of 37,087 compare points rest on 20,000 random
cycles rather than a proof.

``signoff/pending`` was then rewritten to the four open checks and the own clock figures, and the
run repeated with ``--record`` (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF OPEN lsr (not signed off): 24 passed; open: routing, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Fourteen cores, 2,432 s (routing the last check). The four open checks fail exactly as in the
first run; every other check passes with no pending row. Antenna is not applicable without a pending
row (the kit has no antenna rules).

The early run of the test command (``signoff run --early`` on r10's placed database) passes
lock, placement, constrained, exceptions and sdc without their old pending rows (SIGNOFF PARTIAL).

What r13 leaves open
--------------------

- The clock trees: core insertion 747 ps and skew 392 ps at SS against 350 and 80; the banks'
  clock pins lead the registers by about 390 ps, which sets most of the hold misses (read data at
  SS, where the macros' single timing view does not slow while the tree does) and the setup misses
  at the chain registers and the coefficient tables' gate enables.
- No repair after the tree step: slew at 146 pins, capacitance at 9, clock slew at 741 clock pins
  (147.6 ps at TT, limit 60), hold in shift mode and at SS.
- The timing ECO: its setup round crashed on this database (OpenROAD signal 11); its hold round
  has not run on this block.
- One M4 corner-spacing violation at a bank pin that the detailed router did not report.
