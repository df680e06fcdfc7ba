Runs
====

One row per run that decided something. WNS and TNS are setup at SS in func120 as the
flow's own timer reports them at that stage, hold is the worst hold slack at FF, and
overflow is the global router's. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 0549b9a
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 51,625
     - ``r01-first-synthesis.rst``
   * - r02
     - 9c7c447, without its link FIFO stage
     - placement
     - +49.2
     - 0
     - -15.2
     - -
     - -
     - 53,391
     - ``r02-placed.rst``
   * - r03a
     - 9c7c447
     - clock tree
     - -291.8
     - -12.6
     - -310.1
     - -
     - -
     - -
     - ``r03-clock-tree.rst``
   * - r03
     - 9a82193
     - global route (stopped)
     - -78.3
     - -0.1
     - -160.0
     - 293 gcells
     - -
     - -
     - ``r03-clock-tree.rst``
   * - r04
     - 539bb51
     - global route (stopped)
     - -67.2
     - -0.1
     - -156.2
     - 332 gcells
     - -
     - -
     - ``r04-scan-order.rst``
   * - r05
     - 1b00daa (placement without regions)
     - clock tree (stopped, RSZ-0060)
     - -
     - -
     - -
     - 402 gcells (judge, placed)
     - -
     - 52,489 at synthesis
     - ``r05-r08-congestion-and-tree.rst``
   * - r07
     - 1b00daa
     - placement
     - -
     - -
     - -
     - 44,870 gcells (judge, placed)
     - -
     - -
     - ``r05-r08-congestion-and-tree.rst``
   * - r08
     - 9d0a4f2
     - global route (stopped)
     - -2,193.6 (shift hold buffers)
     - -85.4
     - -
     - 0 (judge, placed)
     - -
     - -
     - ``r05-r08-congestion-and-tree.rst``
   * - r09
     - 9e37502
     - detailed route (see record)
     - -56.4 (global route)
     - -0.5
     - -23.7 (global route)
     - 0 gcells
     - 23,994 after the first iteration
     - -
     - ``r09-route.rst``
   * - r10
     - 0009b9d
     - global route (stopped)
     - -
     - -
     - -
     - 255 gcells after 20 extra iterations
     - -
     - -
     - ``r10-hold-chains.rst``
   * - r11
     - b316a2a
     - global route (stopped)
     - -108.3 (tree step, placement)
     - -1.3
     - -
     - 107 after 20 (34 with 0.05 on M4)
     - -
     - -
     - ``r11-macro-gates-and-pin-edges.rst``
   * - r12
     - scratch, row halo 6 um
     - global placement (GPL-0305)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r12-pin-edge-halo.rst``
   * - r13
     - e29882f (r11's tree database)
     - GDS, complete sign-off
     - -137.7 (routed, OpenRCX)
     - -3.4
     - -61.3 (-116.6 at SS)
     - 0 gcells
     - 0 router violations; sign-off: 1 routing, 0 DRC
     - 9,704 cells, 45,410 macros
     - ``r13-first-route.rst``
   * - r14
     - 8b86738 (r10's placement, tree without latency balancing)
     - GDS, no sign-off
     - -778.3 (routed, OpenRCX; -658.2 after the setup ECO)
     - -82.7
     - -385.9 at SS (routed)
     - 148 after 25
     - 0 router violations
     - -
     - ``r14-tree-without-balancing.rst``
   * - r15
     - 7195703, 73ed13a and the ECO fix (rebuilt from an empty build folder)
     - GDS, complete sign-off
     - -60.6 (routed, after the setup ECO; -186.7 before)
     - -0.25
     - -58.6 (-10.4 at SS)
     - 3 track units after 10
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 9,686 cells, 45,410 macros
     - ``r15-macro-clocks-and-clock-layers.rst``
   * - r16
     - 1579eec (seven variants of the tree step on r15's placement, scratch build folder)
     - global route
     - -181.0 (global route, SS); +40.7 on the tree database
     - -3.86
     - +9.0 at SS (global route)
     - 0 after 10
     - -
     - -
     - ``r16-clock-structure.rst``
   * - r17
     - af05e58 (clean checkout, empty build folder)
     - GDS, complete sign-off
     - -83.4 (routed, after the setup ECO; -180.4 before)
     - -0.46
     - -10.6 (indication only: 291 clock nets without parasitics)
     - 1 track unit after 10
     - 0 router violations; sign-off: 15 V1.S.2 markers in ICGx8DC
     - -
     - ``r17-first-build-of-the-structure.rst``
   * - r18
     - 5dc520b (clean checkout, empty build folder)
     - GDS, complete sign-off, own checks, views
     - -65.9 (routed, after the setup ECO; -101.2 before)
     - -0.20
     - -23.4 (shift -59.1)
     - 2 track units after 10
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 9,917 cells, 45,410 macros
     - ``r18-clocks-pass.rst``
   * - r19
     - the ECO of this session on r18's routed database (scratch folder)
     - GDS, sign-off of slack, electrical, clocks, drc, routing
     - +2.5 (routed, after the swap round; -68.3 before it)
     - 0
     - -31.4 (shift -31.6)
     - -
     - 0 router violations; sign-off: drc, routing pass
     - -
     - ``r19-eco-on-r18.rst``
   * - r20
     - b3c8c85 (clean checkout, empty build folder)
     - GDS, complete sign-off (SIGNOFF OPEN), own checks, views
     - -327.4 (routed, after the ECO; -161.7 before it)
     - -3.99
     - -39.4 (shift -57.3)
     - 20 track units after 10
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 10,050 cells, 45,410 macros
     - ``r20-clean-build-with-the-new-eco.rst``
   * - r21
     - the ECO of 20cc090 on r20's routed database (scratch folder)
     - GDS, sign-off of slack, electrical, clocks, routing
     - +6.4 (routed, after the swap round; -56.3 before it)
     - 0
     - -38.5 (shift -38.5, the same path)
     - -
     - 0 router violations; sign-off: routing passes
     - -
     - ``r21-mended-eco-on-r20.rst``
   * - r22
     - the ECO of 949750c on r20's routed database (scratch folder)
     - GDS, sign-off of slack, electrical, clocks, routing; own clock check
     - +5.9 (routed, after the swap round; -60.0 before it)
     - 0
     - -8.5 (shift -8.5, the same path)
     - -
     - 0 router violations; sign-off: routing passes
     - -
     - ``r22-eco-without-stale-parasitics.rst``
   * - r23
     - 949750c (clean checkout, empty build folder; release 1.0)
     - GDS, complete sign-off (SIGNOFF OPEN), own checks, views
     - +2.0 (routed, after the swap round; -62.8 before it)
     - 0
     - met (shift -12.1)
     - 27 track units after the extra iterations
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 10,032 cells, 45,410 macros
     - ``r23-release-run.rst``
   * - r24
     - probe scripts on r22's ECO result: a hold round after the reroute (scratch folder)
     - GDS, sign-off of slack, electrical, routing, drc
     - met in sign-off
     - 0
     - met (shift -3.7, not repaired in this probe)
     - -
     - 0 router violations; sign-off: drc, routing pass
     - -
     - ``r24-hold-round-after-the-reroute.rst``
   * - r25
     - probe scripts and the ECO of 0a5a058 on r23's ECO result (scratch folder)
     - hold repair in func120 and shift at FF; partial detailed route stopped (DRT-1231)
     - -
     - -
     - -15.8 in shift by the ECO's timer with the SPEF read first (sign-off on r23: -12.1)
     - -
     - -
     - -
     - ``r25-hold-round-after-r23.rst``
   * - r26
     - ee9b69d on r23's routed database before its ECO (scratch folder)
     - timing ECO with reroute; finishing steps; sign-off cut off
     - +11.4 by the ECO's timer after the swap round (-46.5 after the reroute)
     - -
     - +10 by the ECO's timer in func120 and shift at FF
     - -
     - 0 router violations (ECO reroute)
     - -
     - ``r26-slew-split-and-kept-clock-wires.rst``
   * - r27
     - ee9b69d (clean checkout, empty build folder)
     - GDS, complete sign-off (SIGNOFF OPEN), own checks, views
     - -3.1 (routed, after the swap round; -264.4 before it)
     - -0.003
     - met (+4.0 at FF, shift included)
     - 23 track units after the extra iterations
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 10,037 cells, 45,410 macros
     - ``r27-clean-build-with-kept-clock-wires.rst``
   * - r28
     - touch-up rounds and a route of their nets on r27's ECO result (scratch folder)
     - repair rounds after the reroute, detailed route of 131 nets
     - -3.5 by the ECO's timer
     - -0.005
     - -1.2 by the ECO's timer in shift at FF
     - -
     - 0 router violations (route of the changed nets)
     - -
     - ``r28-touch-up-after-the-reroute.rst``
   * - r30
     - tree step with the macro branches on the taps, on r27's placement (scratch folder)
     - tree step and its hold repair (not routed)
     - -
     - -
     - -31.1 at FF before the tree step's repair (r27: -53.3); 2,837 cells (3,539)
     - -
     - -
     - -
     - ``r30-macro-branches-from-the-taps.rst``
   * - r29
     - 6362649 on a copy of r27's build folder (ECO onward rebuilt)
     - GDS, complete sign-off (SIGNOFF FAIL on a stale pending row; slack open), own checks, views
     - +0.5 (routed, after the swap round; -38.2 before it)
     - 0
     - -0.018 in shift at FF (+10.0 in func120)
     - 23 track units (r27's global route)
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 10,044 cells, 45,410 macros
     - ``r29-touch-up-rounds-on-r27.rst``
   * - r31
     - f1b97f6's swap rounds on r29's ECO result (copy of r29's build folder)
     - GDS, complete sign-off (SIGNOFF PASS), own checks, views
     - +0.5 (routed, sign-off)
     - 0
     - +7.4 in shift at FF (+10.0 in func120)
     - 23 track units (r27's global route)
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 10,044 cells, 45,410 macros
     - ``r31-hold-swaps-signoff-pass.rst``
   * - r33
     - 84a08e6's tree step on r27's placement (scratch folder)
     - tree step, its hold repair, global routing (not routed in detail)
     - -
     - -
     - -38.5 at FF before the tree step's repair (r27: -53.3); 3,032 cells (3,539)
     - 25 track units (four threads)
     - -
     - -
     - ``r33-half-tap-split-and-branch-trim.rst``
   * - r32
     - 43741c6, clean checkout, one ``make signoff``
     - GDS, complete sign-off (SIGNOFF PASS), own checks, views
     - +0.5 (routed, sign-off)
     - 0
     - +7.4 in shift at FF (+10.0 in func120)
     - 23 track units
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 10,044 cells, 45,410 macros
     - ``r32-clean-build-signoff-pass.rst``
   * - r34
     - 84a08e6, clean checkout, one ``make signoff``
     - GDS, complete sign-off (SIGNOFF PASS), own checks, views
     - +3.4 (routed, sign-off)
     - 0
     - +10.0 at FF in every mode
     - 25 track units
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 9,962 cells, 45,410 macros
     - ``r34-clean-build-branch-trim.rst``
   * - r35
     - 28f5763's tree step (three trials and a fourth with a 0.16 um trunk) on r34's placement (scratch folder)
     - tree step and its hold repair (not routed)
     - -147.4 (tree step, flow constraints)
     - -2,162.6
     - -34.7 at FF before the hold repair; 3,007 cells
     - -
     - -
     - -
     - ``r35-trunk-routed-first.rst``
   * - r36
     - 95198f1, clean checkout, one ``make signoff``
     - detailed routing, stopped (DRT-0206 on eight trunk nets)
     - -
     - -
     - -
     - 23 track units
     - stopped in the 3rd iteration (56 violations)
     - -
     - ``r36-trunk-wires-lost-pin-access.rst``
   * - r37
     - e47f63c (ECO onward 1465016), r36's build folder from the tree step on
     - GDS, complete sign-off (SIGNOFF FAIL: grid and ir, 18 trunk buffers off the supply nets), own checks, views
     - +1.4 (routed, sign-off)
     - 0
     - +10.0 at FF in every mode
     - 14 track units
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 9,939 cells, 45,410 macros
     - ``r37-trunk-routed-at-global-routing.rst``
   * - r38
     - 0f714dc, ECO from 7eefb97
     - ECO swap rounds (stopped; no sign-off)
     - +6.4 (ECO estimate after the first swap round)
     - 0
     - +9.8 in shift at FF (ECO estimate)
     - 21 track units
     - 0 router violations after the ECO's reroute and touch-up route
     - -
     - ``r38-corrected-rtl-clean-build.rst``
   * - r39
     - 1304b1f, clean checkout, one ``make signoff``
     - GDS, complete sign-off (SIGNOFF FAIL: electrical, slack, clocks, goals, gatesim), own checks
     - +0.2 (routed, sign-off)
     - 0
     - +9.6 at FF in func120; -16.0 in shift at FF (output hold)
     - 19 track units
     - 0 router violations; sign-off: lvs, routing pass
     - -
     - ``r39-clean-build-corrected-rtl.rst``
   * - r40
     - 41cc1d8, ECO from r39's first touch-up route
     - ECO (second touch-up pass and swaps), stopped before its sign-off
     - +4.4 (ECO estimate after the swaps)
     - 0
     - +10.0 in shift at FF (ECO estimate)
     - -
     - 0 router violations after the second touch-up route
     - -
     - ``r40-second-touch-up-pass.rst``
   * - r41
     - ad5315c to aff6eb0, stage by stage in scratch folders (not a clean checkout)
     - placement trials, tree step, global and detailed routing, the ECO's repair rounds
     - -170.6 (global route)
     - -6.829
     - +25.6 at SS in func120 (global route)
     - 2 track units
     - see record
     - -
     - ``r41-fixed-outline-placement.rst``
   * - r42
     - 66601de, clean checkout to the ECO's first touch-up pass; then continued in its folder
       (not a clean run)
     - sign-off and own checks (continued): SIGNOFF FAIL on the record check alone; core insertion
       409.8 ps at SS
     - +7.0 (after the swap rounds; -89.8 after the reroute)
     - 0
     - +10.0 in func120 and shift at FF (ECO); sign-off's hold passes
     - 3 track units
     - 0 router violations; sign-off drc passes
     - -
     - ``r42-clean-build-mended-rtl.rst``
   * - r43
     - 623a6b4, clean checkout
     - the ECO's reroute (stopped there at the landing)
     - -25.6 (ECO's first round, estimate; -210.4 on the routed database)
     - -0.123
     - +10.0 in func120 and shift at FF (ECO estimate)
     - 149 track units
     - 46 router violations after detailed routing
     - -
     - ``r43-fifo-region-and-half-tap-span.rst``
   * - r44
     - 5ff8fc0, clean checkout, one ``make signoff``
     - GDS, complete sign-off (SIGNOFF PASS), own checks (core insertion 384.7 ps at SS over its
       limit, the rest pass), views
     - +5.1 (routed, sign-off)
     - 0
     - +10.0 at FF in every mode
     - 2 track units
     - 0 router violations; sign-off: drc, lvs, routing pass
     - 9,967 cells, 45,410 macros
     - ``r44-clean-build-tap-nets-routed-first.rst``
