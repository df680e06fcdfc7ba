r39: the corrected RTL from a clean checkout, to sign-off
========================================================

Run r39 is ``make signoff SIGNOFF_ARGS=--record`` of commit 1304b1f in a fresh clone with an empty
build folder and an empty home (started 10:46 UTC on 2026-12-26, fifteen cores, nothing else
running on the machine). Its RTL is run r38's (record r38 lists the changes since commit 7fba1b5).
Its flow adds two steps to r38's, each for a fault that r38 showed:

- ``flow/enable_split.tcl`` (tree step, after slew repair): every net of ``scan_en``'s tree that
  has clock-gate loads among more than 16 loads is split by place into groups of at most 16, each
  with its own ``BUFx4f``. In r38 such nets had up to 104 loads on one buffer and, routed, were over
  the slew limit at 113 pins after the ECO (worst 443.9 ps against 320 ps).
- ``flow/macro_pin_drivers.tcl`` (each hold session after the tree, before the repair): an
  inverter or buffer at a register output whose fanout reaches both macro input pins and other
  pins is copied, and the copy takes the other loads. In r38 two hold cells put there for a bank's
  write data stood in the newest-word path to the race guard (-110.7 ps after detailed routing).

The layout picture of its final database is ``r39-final.png``.

A trial of this tree step on r38's placement (a scratch build folder, ahead of this run) gave the
same lines as the run's own tree step below, except that its second hold session also copied 39
hold cells at register outputs, which the committed code leaves alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis, floorplan and placement
     - 11:15
   * - Tree step and its hold repair
     - 11:29
   * - Global routing
     - 11:45
   * - Detailed routing
     - 12:39 (50 min 27 s)
   * - ECO repair rounds
     - 12:55
   * - ECO reroute (0 violations, no pin freed)
     - 13:46 (51 min)
   * - Touch-up rounds and their route (404 nets, 0 violations)
     - 14:21
   * - Swap rounds
     - 14:35
   * - Finishing and GDS
     - 14:45

What the flow gave
------------------

The tree step, line for line as in the trial::

    enable_split: 391 nets in scan_en's tree, 67 with clock-gate loads and more than 16 loads split, 239 buffers (BUFx4f_ASAP7_75t_R) added
    worst slack max -150.19
    tns max -2105.73
    macro_pin_drivers: 161 inverters and buffers copied at 107 register outputs
    hold_repair: func120 at fast after: hold 10.0 ps
    hold_repair: 2366 cells added; hold cells in the database by master: HB4xp67_ASAP7_75t_R 2205
    macro_pin_drivers: 0 inverters and buffers copied at 0 register outputs
    hold_repair: shift at fast after: hold 10.0 ps
    hold_repair: 161 cells added; hold cells in the database by master: HB4xp67_ASAP7_75t_R 2366

(r38: -143.6 ps, TNS -2,051.4 ps; 2,201 and 163 hold cells.) At the tree database, in func120 at SS
with placement estimates, ``store[3].store_column.write_slot[1].held_data[240]`` reaches the
newest-word logic through its own copy of the shared inverter, and its two hold cells drive the
bank's write-data branch alone; TNS there -657.4 ps against r38's -1,079.9 ps, worst -47.0 ps in
both (a newest-word address compare, ``read_address_held[4]`` to ``race_guard.port[2].word[123]``).

Global routing ends 19 track units over (r38: 21)::

    Total         11579143       3016993           26.06%             4 /  4 / 19
    [INFO GRT-0018] Total wirelength: 1904774 um

Detailed routing took 50 min 27 s (r38: 51 min 48 s), 39,778 violations after the first pass and
0 after the seventh iteration. The ECO's lines (func120 at SS)::

    eco: func120 slow extracted from .../5_route_pre_eco.odb: setup -125.1 ps (TNS -7047.4 ps), hold -15.0 ps (TNS -15.0 ps), slew over at 145 pins, capacitance over at 0 pins
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup -57.9 ps (TNS -629.9 ps), hold -15.0 ps (TNS -15.0 ps), slew over at 12 pins, capacitance over at 0 pins
    eco: wires of 65888 signal nets removed, 2189 clock nets keep theirs (0 freed at pins without access); the block is routed again from its guides
    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -121.4 ps (TNS -4770.8 ps), hold 21.2 ps (TNS 0.0 ps), slew over at 32 pins, capacitance over at 0 pins
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup -43.5 ps (TNS -348.1 ps), hold 21.2 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: patch: 0 nets freed at pins without access, 404 nets without wires to route; the other wires stay
    eco: func120 slow extracted from .../5_route_eco_touch_routed.odb: setup -140.3 ps (TNS -4405.9 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 28 pins, capacitance over at 0 pins
    eco: round 1, 98 failing endpoints, 561 cells swapped, setup -11.6 ps
    eco: round 2, 7 failing endpoints, 36 cells swapped, setup -0.4 ps
    eco: round 3, 1 failing endpoints, 9 cells swapped, setup 0.2 ps
    eco: 606 cells swapped to SLVT, SLVT share 12.74% of 65175 cells
    eco: func120 slow extracted from .../5_route_eco_holdswap3_func120_fast.odb: setup 0.2 ps (TNS 0.0 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 25 pins, capacitance over at 0 pins

Of the pins over the slew limit before the ECO and after the touch-up route (read with the
ECO's SPEF of each), none is on ``scan_en``'s tree (r38: 113 after the touch-up route). The
worst path before the ECO is a newest-word address compare to the race guard
(``race_guard.port[2].word[123]``, -125.1 ps); after the reroute it is the link FIFO's read
choice, ``link_fifo.read_count[0]`` through the read-select buffers (fanout 59 and 62) and the
entry multiplexer to ``packer.pair[55]``, -121.4 ps. After the touch-up route slew is over at 28
pins at SS, none on ``scan_en``: the read-select buffers ``place31482`` and ``place31483`` and
their loads (up to 402.6 ps), and the inputs of three gates that the touch-up's setup round cloned
(``clone35531`` to ``clone35533``, up to 418.4 ps). The touch-up round timed those nets without
wires and read 0 pins over.

Sign-off
--------

``signoff run`` on r39's database (from 14:46 UTC). The checks that fail::

    FAIL  electrical   10 of 19 items passed, 1054 s
            fail slew/func120/SS: 25 pins over; worst clone35533/A 0.4107 ns (at most 0.32), clone35532/A 0.4102 ns (at most 0.32)
            fail slew/func120/TT: 22 pins over; worst clone35533/A 0.4002 ns (at most 0.32), clone35532/A 0.3996 ns (at most 0.32)
            fail slew/func120/FF: 22 pins over; worst clone35533/A 0.4061 ns (at most 0.32), clone35532/A 0.4055 ns (at most 0.32)
    FAIL  slack        62 of 63 items passed, 1066 s
            fail output_hold/shift/FF: -0.015975 ns (at least 0), axi_slave.s_axi_rdata[9]$_SDFF_PP0_/QN to s_axi_rdata[9]; 11 of 89 endpoints miss, by 0.1232 ns in all
    FAIL  gatesim      22 of 24 items passed, 2404 s
            fail synth/test=poweron: fails from seed1, ones: BENCH FAIL at 100.129 ns: power-on, both resets released together: no line start after the core reset, ...
            fail final/test=poweron: fails from ones: BENCH FAIL at 100.129 ns: power-on, both resets released together: no line start after the core reset, ...

    FAIL  clocks       24 of 27 items passed, 2737 s
            fail slew/func120/TT: 250.85 ps (at most 60), store[3].store_column.bank_slice[3].newest_word.read_address_held[7]$_DFF_P_/CLK; 8 of 10730 pins over

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.029e+05 (at most 1.0244e+05)
    SIGNOFF FAIL lsr (not signed off): 22 passed; failed: gatesim, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(func90 and shift read the same slew pins as func120.) The sign-off command ran from 14:46 to
15:35 UTC. Passed: size, structure, placement, design,
bench, coverage, grid, equiv, crossings, lvs, parasitics, corners, power, rtl, macros, ir,
routing, mutants (the four survivors of the bench's list), constrained, exceptions and sdc; the
grid and IR drop checks pass with the trunk buffers on the supply nets, which r37 failed.

- Slew: the pins that the touch-up route left over the limit (above), as the ECO's timer read
  them (25 at SS after the swaps).
- Output hold in shift at FF: the ``s_axi_rdata`` registers, clocked on the cfg tree at 135.0 ps,
  reach their pins by 211.8 ps, and the budget counts from the core clock's mean arrival
  (``at_mean_arrival``: 219.8 ps at the reference register) plus 8 ps of uncertainty. The ECO's
  shift sessions read no hold miss within 5 ps (hold 9.6 ps at FF), so its timer and sign-off's
  differ by about 26 ps at these ports; the ECO holds ``scan_en`` at 0 in shift and its extraction
  sets no via resistance (known weaknesses, section Timing ECO). Which of the two makes the
  difference was not separated.
- Clock slew: the newest-word choice's ``read_address_held`` registers in store 3's banks 2 and 3
  take the banks' own gated clock, so they hang on the clock net that the tree step builds for a
  macro's clock pin alone; 8 of their clock pins read 250.9 ps at TT against the 60 ps clock slew
  limit. The tree step gives such registers no branch of their own.
- Die area: ``flow/floorplan.py`` sizes the core from the synthesized cells' area at 52%
  utilization; the corrected RTL synthesizes to 53,319 cells (r34: 51,262), so the die came to 505.44 x 203.58 um, 102,897 um2, over the outline's
  102,438 um2 (r38 had the same die). The floorplan needs to hold the die at the outline's limit.
- Gate simulation ``test=poweron``: the same test fails on the RTL when every variable starts at 1
  (``+verilator+rand+reset+1`` on the bench of this run, with the same four lines: no line start
  within 64 cycles, the first line start 3,251 cycles after the reset ends, ``SCAN_ROW`` reading
  2,593 where 2,592 is expected); on the RTL it passes in sign-off's bench check and with random
  starting values of seed 1 (``+verilator+seed+1 +verilator+rand+reset+2``), while the synthesized
  netlist fails with seed 1 too. So it is not a fault of the layout. Whether the block or the bench's monitor is at fault (the monitor takes a
  line start as a rise of ``pix_hsync`` and keeps its own last value of the pin, which starts at
  the power-up value as well) was not established in this session.

Own checks
----------

The clock check (``scripts/check_clocks.py``, func120 with the final SPEF)::

    core late: 333.7 ps at store[2].store_column.write_slot[1].held_data[211]$_DFF_P_/CLK, 484.0 ps at store[3].store_column.bank_slice[3].newest_word.read_address_held[7]$_DFF_P_/CLK
    FIGURE core_skew_late_ps 150.25 80 FAIL
    FIGURE core_skew_early_ps 133.28 80 FAIL
    FIGURE core_insertion_ps 484.00 350 FAIL
    cfg sinks: 193, latest 356.2 ps at regs.host_wdata[0]$_SDFF_PP0_/CLK
    FIGURE cfg_insertion_ps 356.16 420 PASS
    FIGURE slvt_share_pct 12.74 25 PASS

At FF: core skew 129.7 ps late and 114.5 ps early, core insertion 350.3 ps, cfg insertion 232.4 ps.
The latest core sinks are the newest-word registers on the bank's gated clock (see Clock slew
above); cfg insertion is met from a clean checkout for the first time (r37: 392.1 ps on a build
continued from r36's folder).

The four-state simulation of the final netlist (``scripts/four_state_sim.py``) fails::

    host accesses after reset: 3 of 6 answered; read UPDATE_STATE_first 00000000, SCAN_ROW_first 00000a20, TABLE unanswered, UPDATE_STATE_second unanswered, SCAN_ROW_second unanswered
    FAIL: 3 of 6 host accesses got no response

Every output is known after reset (``pix_hsync`` changes 4 times, none unknown); the ``TABLE``
access gets no response, and neither do the accesses after it. On the synthesized netlist of the
same RTL (commit 25468ba) all six were answered. The cause was not looked for: whether it lies in
the layout's netlist (the tree step's cells, the copies before hold repair, the hold cells) or in
the simulation of the final netlist is open.

The scan shift of the final netlist passes: ``scan_shift_sim: 16 chains shift as described
(779 cycles)``.

The mode-switch simulation with the layout's delays passes: ``mode_switch_sdf_sim: every mux
output phase is wide enough at slow and fast`` (narrowest 489.8 ps at SS against 488.0 ps, 492.5 ps
at FF against 490.9 ps, 72 switches each). The hand-off views were being written when the work
landed; ``make views-compare`` was not run on them.
