r44: the core taps' nets routed with the trunk, from a clean checkout, to sign-off
==================================================================================

Run r44 is ``make signoff SIGNOFF_ARGS=--record`` of commit 5ff8fc0 in a fresh clone with an empty
build folder and an empty home, started 14:18 UTC on 2026-12-27 (fifteen cores), alone on the
machine apart from the project's clock and timing scripts on its databases at nice 19. Its RTL is
run r42's. Its flow is r42's with the two changes of commits 623a6b4 and 1e1e4f4 (record r43): a
half-tap's group of loads is bounded at 100 um as well as at eight loads, and global routing routes
the 35 core tap, tap-trim and half-tap nets with the trunk's 10 nets, alone and first, on M6 and M7
with the ``clk_trunk`` rule. Commit 5ff8fc0 changes no flow file after 1e1e4f4. The run's thread
counts are the flow's own.

The layout picture of its final database is ``r44-final.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis (53,325 cells, as r42)
     - 14:20
   * - Floorplan
     - 14:21
   * - Placement
     - 14:30
   * - Tree step and its hold repair
     - 14:38
   * - Global routing (2 track units over after the extra iterations; r42: 3)
     - 14:48
   * - Detailed routing (0 violations, 25 min 29 s)
     - 15:16
   * - ECO repair rounds
     - 15:29
   * - ECO reroute (0 violations, 25 min 52 s)
     - 15:58
   * - First touch-up pass: rounds, then the patch route
     - 16:15
   * - Second touch-up pass
     - 16:31
   * - Swap rounds
     - 16:40
   * - Finishing and GDS
     - 16:45
   * - Sign-off
     - 17:04 (SIGNOFF PASS)
   * - Own checks
     - 17:14 (core insertion over 350 ps, the rest pass)

Detailed routing took 25 min here against 68 min in r42 and 79 min in the trial of record r43
(section Next flow), each with the same thread count; r42 and the trial shared the machine.

Placement, tree step and global routing
---------------------------------------

``scripts/stage_timing.tcl`` on the placed database (func120, SS, ideal clocks, placement
parasitics): setup -119.7 ps (TNS -443.6 ps), as in r42. The tree step's lines match the trial of
record r43 (section Next flow) line for line::

    clock_structure: 1551 gate copies, 75 level buffers, 279 branch buffers
    clock_trim: 2 buffers
    clock_trim: 106 branch trim buffers
    enable_split: 423 nets in scan_en's tree, 59 with clock-gate loads and more than 16 loads split, 220 buffers (BUFx4f_ASAP7_75t_R) added
    worst slack max -184.07

``scripts/check_clocks.py`` on the tree database (placement parasitics, the trunk's SPEF), as
``make clock-check`` runs it:

.. list-table::
   :header-rows: 1

   * - Figure
     - func120, SS
     - func120, FF
     - func90, SS
     - func90, FF
     - Limit
   * - Core skew, late / early (ps)
     - 47.9 / 39.7
     - 37.7 / 29.8
     - 47.9 / 39.7
     - 37.7 / 29.8
     - 80
   * - Core insertion through the mux (ps)
     - 368.3
     - 248.6
     - 369.2
     - 249.2
     - 350
   * - Insertion to the cfg registers (ps)
     - 376.6
     - 255.5
     - 377.5
     - 256.0
     - 420

Global routing routed the 45 trunk, tap and half-tap nets first (``grt_layers: 45 trunk, tap and
half-tap nets routed first``, 4,187 um), then the rest: 2 track units over after the extra
iterations (one on M2, one on M4), 1,769,421 um, the figures of the trial.
``scripts/stage_timing.tcl`` on the global-route database (func120, SS): setup -212.0 ps (TNS
-7,522.3 ps; r42: -192.1 ps). Detailed routing: 0 violations.

Clock figures of the routed database before the ECO
---------------------------------------------------

``scripts/check_clocks.py`` on ``5_route_pre_eco.odb`` with the ECO's extraction of it, the same
figures as on the trial's routed database, and func90 measured as well:

.. list-table::
   :header-rows: 1

   * - Figure
     - func120, SS
     - func120, FF
     - func90, SS
     - func90, FF
     - Limit
   * - Core skew, late / early (ps)
     - 57.0 / 46.5
     - 47.5 / 39.1
     - 57.0 / 46.5
     - 47.5 / 39.1
     - 80
   * - Core insertion through the mux (ps)
     - 386.3
     - 263.1
     - 387.9
     - 264.4
     - 350
   * - Insertion to the cfg registers (ps)
     - 387.5
     - 268.7
     - 389.1
     - 270.1
     - 420

The ECO
-------

The ECO's lines (``flow/eco_rounds.sh``), its first round, the reroute, the two touch-up passes and
the swap rounds::

    eco: func120 slow extracted from .../5_route_pre_eco.odb: setup -234.7 ps (TNS -29642.5 ps), hold 24.8 ps (TNS 0.0 ps), slew over at 262 pins, capacitance over at 1 pins
    eco: func120 slow after repair_design: setup -234.7 ps (TNS -8818.1 ps), hold 24.8 ps (TNS 0.0 ps), slew over at 84 pins, capacitance over at 1 pins
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup -26.8 ps (TNS -339.2 ps), hold 24.8 ps (TNS 0.0 ps), slew over at 55 pins, capacitance over at 1 pins
    eco: wires of 65603 signal nets removed, 2209 clock nets keep theirs (0 freed at pins without access); the block is routed again from its guides
    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -109.8 ps (TNS -3793.0 ps), hold 26.6 ps (TNS 0.0 ps), slew over at 75 pins, capacitance over at 0 pins
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup -8.2 ps (TNS -34.3 ps), hold 26.6 ps (TNS 0.0 ps), slew over at 2 pins, capacitance over at 0 pins
    eco: patch: 0 nets freed at pins without access, 306 nets without wires to route; the other wires stay
    eco: func120 slow extracted from .../5_route_eco_touch_routed.odb: setup -87.8 ps (TNS -2382.0 ps), hold 26.6 ps (TNS 0.0 ps), slew over at 5 pins, capacitance over at 0 pins
    eco: patch: 0 nets freed at pins without access, 13 nets without wires to route; the other wires stay
    eco: func120 slow extracted from .../5_route_eco_touch2_routed.odb: setup -88.3 ps (TNS -2386.4 ps), hold 26.6 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: round 1, 96 failing endpoints, 537 cells swapped, setup -25.0 ps
    eco: round 2, 2 failing endpoints, 20 cells swapped, setup 5.1 ps
    eco: 557 cells swapped to SLVT, SLVT share 13.22% of 64717 cells

The first pass's hold rounds read -44.3 ps in func120 and -41.5 ps in shift at FF before their
repair and 10.0 ps after it (159 and 86 cells, then 1 and 9 in its second hold rounds); the first
touch-up pass's hold rounds added 10 and 6 cells, the second's 4 and none. The
reroute ran without ``DRT-1231``. The shift and func120 hold swaps at FF found no miss within 5 ps.
As in r42, the touch-up's setup round left setup no better after its patch route than it found it,
and the swaps closed the rest (88.3 ps here, 104.7 ps in r42).

Sign-off
--------

The finishing steps and the GDS ended at 16:45, and the sign-off command took 19 min::

    PASS  lvs          7 of 7 items passed, 283 s
    PASS  electrical   19 of 19 items passed, 285 s
    PASS  slack        63 of 63 items passed, 291 s
    PASS  clocks       27 of 27 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 848 s
    PASS  ir           2 of 2 items passed, 927 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv`` is this run's, written by ``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r44
     - r42, continued
   * - Setup, func120 / func90 / shift at SS (ps)
     - +5.1 / +301.7 / +559.6
     - +7.0 (ECO's timer)
   * - Hold at FF, func120 / shift (ps)
     - +10.0 / +10.0
     - +10.0
   * - Setup at TT / FF, func120 (ps)
     - +233.7 / +360.0
     -
   * - Die area (um2)
     - 102,437.7
     - 102,437.7
   * - Cell area (um2), cells placed
     - 9,967.3, 64,717
     -
   * - Wire length (um)
     - 1,609,962
     - 1,607,600
   * - Power (mW, estimate)
     - 97.15
     -
   * - Static IR drop (estimate)
     - 1.15% (8.0 mV)
     -
   * - Router violations, drc markers judged
     - 0, 0
     - 0, 0

``test=poweron`` is among the gate simulations' 24 items, from every starting value.

Own checks
----------

``make signoff`` then ran the own checks on the final database and exited with status 2, because
the clock check misses core insertion (limit 350 ps). Everything else passed:

- The clock check (``scripts/check_clocks.py``, the final database with its SPEF):

  .. list-table::
     :header-rows: 1

     * - Figure
       - func120, SS
       - func120, FF
       - func90, SS
       - func90, FF
       - Limit
     * - Core skew, late / early (ps)
       - 55.4 / 45.2
       - 47.9 / 38.2
       - 55.4 / 45.2
       - 47.9 / 38.2
       - 80
     * - Core insertion through the mux (ps)
       - 384.7
       - 263.4
       - 386.4
       - 264.7
       - 350
     * - Insertion to the cfg registers (ps)
       - 387.4
       - 268.6
       - 389.0
       - 269.9
       - 420
     * - SLVT share of cells
       - 13.22%
       -
       -
       -
       - 25%

  Core insertion is 15.8 ps earlier than r37's 400.5 ps and 25.1 ps earlier than on r42's
  continued final database (409.8 ps); it stays over its limit of 350 ps.
- The four-state simulation of the final netlist: every control output known after reset, 6 of 6
  host accesses answered, ``SCAN_ROW`` 0x00000a20 and then 0x00000a21 (lines 2,592 and 2,593) and
  ``UPDATE_STATE`` 0 at its first read.
- The shift through all 16 scan chains: 779 cycles, each chain as described.
- The mode-switch simulation with the layout's delays: narrowest mux phase 489.9 ps at SS (limit
  486.8 ps) and 492.5 ps at FF (limit 490.9 ps), 72 switches, 69 of 69 settle points on the
  selected source.
- The views (``make views``): GDS, LEF, netlist, SPEF, constraints, pin order and the Liberty views
  of the three modes at SS and FF with their early copies. ``cfg_clk_out`` comes 391.6 ps (rise)
  after ``clk_a`` at SS and 268.1 ps at FF in func120, at the constraints' 4 fF.

``scripts/clock_breakdown.tcl`` on the final database and SPEF (func120, SS) gives the latest core
sink as ``store[1].store_column.chain_register.port_register[3].word[132]``, behind channel 1's
first north half-tap: the root's output at 114.0 ps, the centre driver 159.8 ps, the west level-A
buffer 219.8 ps, channel 1's tap 251.1 ps, the half-tap 279.0 ps (its net 65.3 um), one branch
trim buffer 306.1 ps (its input net 92.1 um), the branch 330.5 ps, the clock gate 378.1 ps and the
register 384.7 ps. The latest cfg register, ``axi_slave.access_address[11]``, comes at 387.4 ps.
The same check's arrivals of the 6,473 core sinks (``--arrivals``, func120, SS) show how dense the
late end is: 79 sinks come after 380 ps, 467 after 375 ps, 1,683 after 370 ps and 4,508 after 360
ps. Trimming the latest branches alone therefore cannot bring core insertion to 350 ps; the path
common to every core sink takes 219.8 ps to level A's output.

The run took 2 h 56 min from the start to the end of the own checks; the views were written from
its final database.

Views against the block
-----------------------

``make views-compare``, run in the same folder after ``make signoff`` (104 figures, every mode at
SS and FF), exit status 0:

.. list-table::
   :header-rows: 1

   * - Figure, view minus block
     - Range (ps)
     - Worst port
     - r34
   * - Input setup limit
     - -10.9 to +56.5 (optimistic)
     - ``link_data[15]``, shift at SS
     - up to +37.1
   * - Input hold limit
     - -51.0 (optimistic) to +9.5
     - ``link_data[15]``, shift at SS
     - down to -28.0
   * - Latest output arrival
     - -2.2 to +9.6
     - ``pix_vsync``, shift at SS
     - -1.9 to +8.5
   * - Earliest output arrival
     - -0.1 to +9.1 (late)
     - ``pix_vsync``, shift at SS
     - +0.1 to +10.0
   * - ``cfg_clk_out`` early latency
     - +14.4 to +24.5 (late)
     - func90 at SS
     - +26.4

The largest input figures lie on ports with over 400 ps of hold slack in the block
(``link_data[15]``: 458.1 ps in shift at SS); ``scan_in[14]``, the compared port with the least
(37.5 ps at SS), reads 17.7 ps optimistic. A hold margin of 40 ps across the boundary, which covered
r34's and r37's figures, no longer covers these; 55 ps does (integration document, section Hand-off
views).
