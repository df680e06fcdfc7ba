r27: clean build with the slew split and the kept clock wires, SIGNOFF OPEN
==========================================================================

Run r27 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ee9b69d with an
empty build folder, on a new machine, without interruption (03:31 to 05:44 UTC on 2026-12-25,
2 h 13 min; a local run of the CI script shared the machine for its first 25 minutes): the
flow's stages to the routed database took about an hour by their own timers (global placement
10 min, the tree step 5, global routing 12, detailed routing 21), the ECO and the finishing steps
ran from 04:28 to 05:10 (the ECO's reroute about 25 minutes), the complete sign-off from 05:10 to
05:30, then the own checks and the views. It is the first complete run of the flow after release 1.0: the ECO and
the hold repair after the tree read parasitics before their SDC (commit 0a5a058), the ECO's design
round puts a buffer halfway along each net that ``repair_design`` leaves with a load pin over the
slew limit, and the ECO's reroute keeps the clock nets' wires (commit ee9b69d). Its layout picture
is ``r27-final.png``.

Sign-off
--------

``SIGNOFF OPEN lsr (not signed off): 25 passed; open: slack, electrical; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``

Open, in sign-off's words:

- ``setup/func120/SS``: ``-0.003142 ns, store[2].store_column.bank_slice[0].sram.macro/rd_out[92]
  to race_guard.port[1].word[92]$_DFF_P_/D; 1 of 27373 endpoints miss, by 0.003142 ns in all``.
  The other 62 slack items pass; hold is met in every mode and corner (worst +4.0 ps at FF, +17.3
  at TT, +30.9 at SS), shift included.
- ``slew``: 20 pins at SS (worst ``hold38142/Y`` 0.6708 ns, then
  ``packer.wr_data[246]$_DFF_P_/SI`` 0.399 ns), 1 at TT, none at FF; ``capacitance``: one pin,
  ``hold38142/Y`` 28.57 fF against 23.04 fF.

Against run r23 (release 1.0): shift hold at FF from -12.1 ps to met (the SDC read after the
SPEF); slew from 92 / 46 / 49 pins at SS / TT / FF to 20 / 1 / 0; setup at SS from +2.0 ps by the
ECO's timer (met in sign-off) to -3.1 ps on one endpoint.

The setup miss: the path leaves bank 2 of column 2, whose clock pin the tree reaches at 462.2 ps
through the column's macro branch (``clk_core_tap_channel2_macro0``, 86.9 ps with its input wire),
and crosses to the race guard at the east through five BUFx12f on 19 to 28 fF wires (0.82 to
1.21 ns), which the swap round had already taken to SLVT; the capturing register's clock arrives
at 380 ps (1.366 ns less the period). The bank's late clock takes 82 ps of the cycle.

The slew misses (probe on the final database with sign-off's SS SPEF): the six worst pins sit on
the output nets of three HB4xp67 hold cells (``hold38142``, ``hold38241``, ``hold38231``) that
drive 83 to 95 um of wire; the repair places a hold cell at its driver and gives it the whole wire
to the loads, and the ECO times the nets it made without wires until the reroute, so neither the
hold round nor the design round after it saw their slew. The others are long nets a few ps over
the limit after the reroute (for example ``place27557``, a BUFx2 on 97.6 um, 330.9 ps).

The ECO's own lines::

    eco: func120 slow before: setup -163.9 ps (TNS -4236.3 ps), hold 16.3 ps (TNS 0.0 ps), slew over at 243 pins, capacitance over at 0 pins
    eco: func120 slow after repair_design: setup -134.5 ps (TNS -2248.6 ps), hold 16.3 ps (TNS 0.0 ps), slew over at 137 pins, capacitance over at 0 pins
    eco: slew split: 38 buffers
    eco: func120 slow after design (parasitics of the nets it changed are estimates): setup -216.1 ps (TNS -3565.7 ps), hold 16.3 ps (TNS 0.0 ps), slew over at 12 pins, capacitance over at 0 pins
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup -0.6 ps (TNS -0.6 ps), hold 16.3 ps (TNS 0.0 ps), slew over at 9 pins, capacitance over at 0 pins
    eco: func120 fast before: setup 244.0 ps (TNS 0.0 ps), hold -55.5 ps (TNS -947.0 ps), slew over at 0 pins, capacitance over at 0 pins
    [INFO RSZ-0032] Inserted 650 hold buffers.
    eco: shift fast before: setup 784.6 ps (TNS 0.0 ps), hold -35.5 ps (TNS -410.6 ps), slew over at 0 pins, capacitance over at 0 pins
    [INFO RSZ-0032] Inserted 87 hold buffers.
    eco: wires of 64888 signal nets removed, 1853 clock nets keep theirs; the block is routed again from its guides
    [INFO DRT-0199]   Number of violations = 28464.   (then 2901, 1294, 62, 6, 6, 0)
    eco: func120 slow before: setup -264.4 ps (TNS -544.2 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 22 pins, capacitance over at 1 pins
    eco: round 1, 12 failing endpoints, 82 cells swapped, setup -3.1 ps
    eco: round 2, 1 failing endpoints, 0 cells swapped, setup -3.1 ps
    eco: 82 cells swapped to SLVT, SLVT share 9.18% of 64196 cells

After the tree: ``hold_repair: func120 at fast before: hold -53.3 ps``, 3,539 HB4xp67 cells;
``shift at fast before: hold -35.3 ps``, 40 more. Global routing ended at 23 track units over
its capacity (3 horizontal, 2 vertical at the worst gcell), 1,986,314 um; the flow's detailed
route and the ECO's reroute each ended with 0 violations. ``slew_over`` counts of the ECO's timer
after the reroute (22 at SS) and sign-off's (20) agree within the swaps.

Own checks
----------

From ``make -k final-clock-check four-state scan-shift mode-switch-sdf views`` at the end of the
run:

- Clocks (``check_clocks.py`` with the flow's SPEF), func120: core skew 107.2 ps late and 86.7 ps
  early at SS, 109.2 / 90.0 ps at FF (limit 80); core insertion 483.4 / 360.4 ps at SS / FF
  (limit 350), at bank 0 of column 1; cfg insertion 471.8 ps at SS (limit 420; fails) and
  341.2 ps at FF; func90: skew the same, insertion 486.8 / 362.2 ps, cfg 475.2 / 342.9 ps. SLVT
  share 9.19% (limit 25%). The earliest core sink is a chain register of column 1 (376.2 ps at
  SS), the latest its bank (483.4 ps): the skew lies between the columns' macro branches and the
  registers they write.
- Four-state simulation of the final netlist: every control output known after reset.
- Scan shift: 16 chains shift as described (777 cycles).
- Mode switch with the layout's delays: at SS the narrowest mux phase is 489.8 ps against a limit
  of 485.6 ps, at FF 492.5 ps against 490.4 ps; 36 switches each way, 69 of 69 settle points on
  the selected source.
- Views: written by ``make views`` into ``build/views/``: GDS, LEF, netlist, SPEF, the three
  modes' SDC, Liberty for func120, func90 and shift at SS and at FF (each in a session of its
  own), pin order and scan chains. ``make views-compare``, run on this build after the run
  (05:45 to 05:56 UTC), 104 port figures: input setup limits up to 36.3 ps optimistic
  (``scan_in[5]``, shift at SS), input hold limits up to 27.5 ps optimistic (``link_data[60]``,
  shift at SS), earliest output arrivals up to 127.8 ps late (``s_axi_rvalid``, func90 at SS;
  65.7 ps at FF; the other ports at most 33.2 ps), latest arrivals from 1.8 ps early to 8.5 ps
  late. ``s_axi_rvalid`` was not among r23's compared ports.

``make signoff`` ends with status 2: its own checks run with ``make -k``, and the clock check
fails on skew and insertion as above.

Keeping the clock nets' wires through the reroute took the cfg insertion from 497.0 ps (r23) to
471.8 ps at SS, not to run r18's 417.7 ps, and left skew at 107.2 ps (r23: 108.3 ps); the clock
wires of the main route, not the ECO's reroute, now set both.
