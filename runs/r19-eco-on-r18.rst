r19: a timing ECO of repair rounds and one reroute, on run r18's routed database
================================================================================

Run r19 tries the reworked ECO stage (``flow/eco.tcl``, ``flow/eco_rounds.sh``) on a scratch copy
of run r18's routed database before ECO (``5_route_pre_eco.odb``), with fourteen threads a
session (15:14 to 15:47 UTC), then the finishing steps and ``signoff run --only
slack,electrical,clocks,drc,goals,routing`` on its result in a scratch folder. Rounds:
``design,setup:slow:func120 hold:fast:func120 hold:fast:shift swap:slow:func120``, without the
slew margin and with a hold margin of 5 ps (both raised afterwards, see below).

Cause
-----

Run r18's ECO had only its swap round: slew (329 pins at SS), hold at FF (-23.4 ps) and in shift
(-59.1 ps), and setup (-65.9 ps) were left from repair on placement estimates after the tree. A
first trial that rerouted only the touched nets and their neighbours (18,145 nets) stopped 60%
into the first detailed-routing iteration::

    [ERROR DRT-1231] Pin link_fifo.entry\[36\].pair\[44\]$_DFF_P_/SE does not have access point

and an earlier one stopped in legalization, with resized cells held in place over their
neighbours (``DPL-0033``, 16 overlaps). The ECO now repairs in sessions against one SPEF and
routes the block once, as a whole, from its guides.

What the ECO did
----------------

From the sessions' own lines::

    eco: func120 slow before: setup -101.2 ps (TNS -2006.1 ps), hold 1.2 ps (TNS 0.0 ps), slew over at 330 pins
    [INFO RSZ-0038] Inserted 44 buffers in 69 nets.
    [INFO RSZ-0051] Resized 94 instances: 93 up, 1 up match, 0 down, 0 VT
    eco: func120 fast before: setup 192.8 ps (TNS 0.0 ps), hold -23.4 ps (TNS -260.5 ps)
    [INFO RSZ-0032] Inserted 55 hold buffers.
    eco: shift fast before: setup 782.8 ps (TNS 0.0 ps), hold -29.4 ps (TNS -342.4 ps)
    [INFO RSZ-0032] Inserted 29 hold buffers.
    eco: wires of 67065 signal nets removed; the block is routed again from its guides
    [INFO DRT-0199]   Number of violations = 0.
    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -68.3 ps (TNS -418.1 ps), hold 5.1 ps (TNS 0.0 ps), slew over at 271 pins, capacitance over at 3 pins
    eco: round 1, 23 failing endpoints, 158 cells swapped, setup 2.5 ps

The routing session took 22 min 46 s; the whole ECO 33 minutes. Extra hold sessions at TT
(func120, shift) and at SS (shift) on the repaired database found nothing by the SPEF's
estimate.

Sign-off on the result
----------------------

``setup`` met in every mode and corner (r18: -65.9 ps at SS). ``drc`` and ``routing`` pass.
``clocks`` passes apart from the then still listed pending row. Open:

- ``hold/func120/FF``: ``-0.031429 ns, store[2].store_column.write_slot[0].held_data[237]$_DFF_P_/QN
  to store[2].store_column.bank_slice[0].sram.macro/wd_in[237]; 4 of 27355 endpoints miss``
  (r18: 27 endpoints, -23.4 ps); TT -18.0 ps (2); func90 the same.
- ``hold/shift/FF``: ``-0.031583 ns, regs.host_wdata[19]$_SDFF_PP0_/QN to
  coef_table.copy[1].table_macro.macro/wd_in[51]; 118 of 27386 endpoints miss`` (r18: 177,
  -59.1 ps); TT -21.7 ps (29), SS -24.0 ps (3, ``scan_in[12]``), output hold in shift -21.5 ps
  at FF (20 of 89) and -7.2 ps at TT.
- ``slew``: 270 pins at SS (r18: 329), worst ``_45317_/A2`` 0.517 ns; 80 at TT, 51 at FF.
- ``capacitance``: 3 pins, worst ``wire36936/Y`` 30.78 fF against 23.04 fF: one of the ECO's own
  slew buffers.

Reading the misses
------------------

- The func120 hold miss at FF came back through the reroute: the ECO's timer, on the routed
  result with its SPEF, reads -31.4 ps on the same path as sign-off, where it read +5.0 ps after
  its repair and before routing. Routing the block again moved the clock wires of channel 2's
  macro branch. Hold repair before that routing therefore gets a margin of 10 ps (was 5).
- In shift the ECO's timer read +3.0 ps at FF on the routed result where sign-off read -31.6 ps.
  Cause: shift holds ``scan_en`` at 1, and OpenSTA passes no rising edge through an ICG whose SE
  is held at 1, so the flow's timer left every register and macro behind a clock gate untimed in
  shift, while sign-off times them. A probe on r19's final database with sign-off's FF SPEF and
  ``scan_en`` held at 0 instead (``test_mode`` still at 1) read ``-31.58`` ps on
  ``coef_table.copy[1].table_macro.macro/wd_in[51]``, sign-off's worst path and figure. The hold
  repair after the tree and the ECO's shift rounds are to hold ``scan_en`` at 0 in shift; that
  change was found after run r20 had started, and no run has built it yet.
- The slew buffers' own outputs (``wire36936`` and its neighbours) came out at 0.50 ns once
  routed, where the repair had timed them within 0.32 ns from placement. The slew repair now
  holds its estimate 30% under the limit (a trial of that setting on this result inserted 390
  buffers in 398 nets; at 45% it took 1,547, and was not used).
