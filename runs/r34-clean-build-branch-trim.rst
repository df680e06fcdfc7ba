r34: half-tap split and branch trim from a clean checkout, SIGNOFF PASS, core skew at SS met
=============================================================================================

Run r34 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 84a08e6 (the tree
step of record r33 on the flow of run r32) with an empty build folder, without interruption
(09:10 UTC on 2026-12-25 to the end of the own checks and views at 12:30). Routing and the ECO
ran at 14 threads as pinned; until 12:10 run r32 shared the machine (a load of up to 25 on 15
cores), so its stage times are longer than the flow needs alone. Its layout picture is
``r34-final.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis
     - 09:12
   * - Floorplan and placement
     - 09:25
   * - Tree step and its hold repair
     - 09:34
   * - Global routing
     - 09:47
   * - Detailed routing
     - 10:18
   * - ECO (every round of commit d99d1c6's list), finishing and GDS
     - 11:43
   * - Complete sign-off
     - 11:51 to 12:15 (1,476 s)

What the flow gave
------------------

Up to placement, r27's and r32's figures. The tree step and its repair give record r33's lines
exactly::

    clock_structure: 1371 gate copies, 85 level buffers, 207 branch buffers
    clock_trim: branch pass 2, 115 leaf branches, means 401.8 to 416.4 ps, 0 buffers added
    clock_trim: 111 branch trim buffers
    hold_repair: func120 at fast before: hold -38.5 ps, TNS -34353.0 ps
    hold_repair: 3032 cells added; hold cells in the database by master: HB4xp67_ASAP7_75t_R 3032
    hold_repair: shift at fast before: hold -34.3 ps, TNS -269.0 ps

Global routing: 25 track units over after ten extra iterations, ``Total wirelength: 1993675 um``
(r32: 23). Detailed routing, the ECO's reroute and its touch-up route: ``Number of violations = 0``.

The ECO's lines (func120 at SS with the extracted parasitics of each stage)::

    eco: func120 slow extracted from .../5_route_pre_eco.odb: setup -208.7 ps (TNS -3508.5 ps), hold 5.2 ps (TNS 0.0 ps), slew over at 336 pins, capacitance over at 0 pins
    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -66.3 ps (TNS -301.5 ps), hold 23.5 ps (TNS 0.0 ps), slew over at 31 pins, capacitance over at 0 pins
    eco: func120 slow extracted from .../5_route_eco_touch_routed.odb: setup -95.9 ps (TNS -241.0 ps), hold 23.5 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: round 1, 6 failing endpoints, 57 cells swapped, setup 3.4 ps
    eco: no hold miss within 5.0 ps in shift at fast; database copied unchanged
    eco: no hold miss within 5.0 ps in func120 at fast; database copied unchanged

r32 read -163.9 ps (TNS -4236.3 ps) at its first extraction and needed the hold swap rounds in
shift; here the hold rounds find nothing within 5 ps of a miss.

Sign-off
--------

``SIGNOFF PASS lsr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``. Setup +3.4 ps in func120 at SS (``store[0].store_column.select[0]`` to
``store[1].store_column.chain_register.port_register[0].word[234]``), +138.6 ps at TT, +199.9 ps
at FF; func90 +331.4 ps at SS; shift +640.0 ps at SS. Hold +10.0 ps at FF in every mode (worst
``link_fifo.arrival_pair[0]`` to ``link_fifo.link_pair[0]``), +17.1 ps at TT, +23.5 ps at SS.
Electrical (slew, capacitance, fanout) 19 of 19, clocks 27 of 27, drc, lvs, routing, ir, power
(96.45 mW), gatesim, equiv, mutants and coverage pass. Cell area 9,962 um2 (r32: 10,044), wire
length 1,818,848 um.

Own checks
----------

- Clocks (``check_clocks.py`` with the flow's SPEF):

  .. list-table::
     :header-rows: 1

     * - Figure (limit)
       - func120 SS
       - func120 FF
       - func90 SS
       - r32, func120 SS / FF
     * - Core skew, late (80 ps)
       - 65.0 ps, passes
       - 81.1 ps, fails
       - 65.0 ps, passes
       - 107.1 / 108.9 ps
     * - Core skew, early (80 ps)
       - 59.6 ps
       - 67.2 ps
       - 59.6 ps
       - 86.7 / 89.7 ps
     * - Core insertion (350 ps)
       - 472.1 ps, fails
       - 349.0 ps, passes
       - 475.1 ps, fails
       - 483.1 / 360.2 ps
     * - cfg insertion (420 ps)
       - 457.1 ps, fails
       - 327.7 ps
       - 460.1 ps, fails
       - 458.5 / 329.5 ps

  SLVT share 9.45% (limit 25%; passes).
- Four-state simulation of the final netlist: every control output known after reset.
- Scan shift: 16 chains shift as described (777 cycles).
- Views (``make views``) written; ``make views-compare`` on them (12:30 to 12:36 UTC, 104 port
  figures): input setup limits up to 37.1 ps optimistic (``scan_in[5]``, shift at SS), input hold
  limits up to 28.0 ps optimistic (``link_data[60]``, shift at SS), earliest output arrivals up to
  124.6 ps late (``s_axi_rvalid``, func90 at SS; every other port at most 33.1 ps); r31: 36.3,
  27.5 and 127.6 ps.
- Mode switch with the layout's delays: narrowest mux output phase 489.8 ps against 485.9 ps at
  SS, 492.5 ps against 490.6 ps at FF, 36 switches each way, 160 ``clk_sel`` changes; passes.

Skew at FF
----------

At FF the latest sinks are the sampler's ``stage8`` registers (349.0 ps late) and the earliest
are column 1's chain registers on channel 1's tap (267.9 ps): two sinks lie more than 80 ps before
the latest and five more than 80 ps after the earliest. The trim balances the branches at SS, and
the sampler's branch, the latest at SS on the tree database too (424.7 ps, record r33), sets the
aim of every other branch; at FF the trim buffers and the wires scale differently from the gates
and the branch buffers, and the spread comes out 16 ps wider than at SS. Not tried: speeding up
the sampler's branch (the latest at both corners) ahead of the trim, which would lower both the
aim and the insertion, or trimming at both corners.

Where the routed skew comes from, read on r34's final database with its SPEF (func120 at SS, the
probe session of record r33 again, every core sink's path driver by driver): the taps' outputs lie
within 306.1 ps (channel 2, behind its five tap trim buffers) and 335.5 ps (channel 3), 29 ps apart,
though the tap trim left them within 12 ps on placement parasitics; the registers' median per tap
runs from 426.7 ps (channel 2) to 460.4 ps (channel 3); inside one tap the registers spread 20 to
47 ps, and a register comes 89.7 to 139.0 ps after its tap. Most of the 65.0 ps is therefore
between taps: the trunk's routed wires are slower than their estimate on M5, and the tap with
the most trim (whose delay is in cells, not in wire) gains on the others. Read again on r34's
global-route database with placement parasitics and clock wires on M5, as the tap trim reads
them, the taps' outputs lie within 287.4 and 299.5 ps, channel 2 among the latest (297.1 ps):
routing adds 9.0 ps to channel 2's tap (the shortest trunk, its delay in the trim cells) and 31.3
to 43.8 ps to the other five (trunk nets of about 100 to 140 um). Global routing's own parasitics
could not be read on that database (``estimate_parasitics -global_routing`` after
``read_guides`` stopped with a segmentation fault in a one-off session). Not tried: trimming the
taps on routed or global-route parasitics, or the trunk on upper layers with a wider rule (known
weaknesses, Clock structure).

