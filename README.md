# Late-stage reprojection store

The late-stage reprojection store re-warps each row of one eye's 2,560 x 2,560 image with
the newest head pose just before the micro-OLED panel scans it. Pixel pairs from the link
receiver (450 MHz) are packed into 256-bit words and kept in a ring of 12 rows in 16
`fakeram7_256x256` banks. The block's own raster counters walk the panel, a coordinate unit
gives each output pixel an affine source point from a double-buffered per-band table
(two `fakeram7_128x64` macros, written over AXI4-Lite), a four-port crossbar fetches the
2x2 footprint and a bilinear sampler sends one pixel per core cycle to the panel at
1,014 MHz (120 Hz) or 760.5 MHz (90 Hz). It is a flat ASAP7 block of about 48,600 cells,
closed at the SS corner (0.63 V, 100 C).

![Routed layout: banks in blue, flip-flops in orange, clock cells in red, other cells in green (run r15)](runs/r15-final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst` and the review findings in `doc/design_review.rst`. Runs are recorded
in `runs/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells (synthesis) | about 48,000 (planned size), 144,000 at most | 48,558 (44,716 without buffers and ties) | r01, commit 0549b9a |
| Crossbar width (`FETCH_WORDS`) | 2 to 4 | 4 (the setting of 2 cannot serve every footprint) | r01 |
| Area at synthesis | | 51,625 um2 with macros | r01 |
| Outline | 2.5:1 from 52% utilization | core 502.36 x 200.88 um from the synthesis area (7,079 um2 of cells) | r05 |
| Throughput | 786 Mpixel/s | 786.6, over 9 whole lines whose 2,560 pixels were all checked | signoff bench, commit of this README |
| Bench runs on RTL | all pass, 40 s together | 9 of 9 pass, 27.5 s of runs | signoff bench, commit of this README |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30 and 20 of 20 | signoff mutants, commit of this README |
| Coverage of lines and branches | 90% | met | signoff coverage, commit of this README |
| Placed setup WNS, SS, func120 | -49 ps or better | +109.0 ps (func90 +424.5 ps), ideal clocks, frozen RTL; +49.2 ps in r02 | r03, r02 |
| Setup after the clock tree, SS, func120 | 0 | -91.2 ps (TNS -1.05 ns), placement parasitics, after hold repair (the coefficient tables' gate enables); r09: -27.6 ps | r15, r09 |
| Setup after global routing, SS, func120 | 0 | -169.6 ps (TNS -8.06 ns), global-route parasitics; with clock nets on M4 to M7 and 25 extra iterations -947.7 ps | r15 |
| Hold after global routing, FF / SS, func120 | 0 | SS -32.8 ps (TNS -0.39 ns), global-route parasitics (FF not read); r09: -23.7 / +5.9 ps | r15, r09 |
| Core skew, every sink with macros | 80 ps | 292.5 ps at SS, 225.7 ps at FF, final SPEF (r13: 392.3 / 282.6 ps) | r15 |
| Insertion through the mux / to the cfg registers | 350 / 420 ps | 772.7 / 541.4 ps at SS, 544.1 / 345.3 ps at FF, final SPEF | r15 |
| SLVT share of cells | 25% | 12.66% after the setup ECO's 1,261 swaps | r15 |
| Global routing | no overflow | 3 track units over after ten extra iterations, 1,922,153 um (clock nets on M2 to M7 without the non-default rule); r14: 148 over after 25 | r15, r14 |
| Hold repair after the tree | | 2,223 cells at FF (HB4xp67 delay cells), none at SS; r11: 2,700 buffers; without latency balancing 2,532 + 1,464 | r15 |
| Four-state simulation, control outputs after reset | none unknown | none unknown on the final netlist | r15 |
| Detailed routing | no violation | 0 after eight iterations (41 min at fourteen threads); sign-off's routing check passes (r13: one M4 corner-spacing violation) | r15 |
| Setup, routed, SS, func120 / func90 | 0 | -60.6 ps (10 endpoints, TNS -0.25 ns) after the setup ECO (-186.7 ps before) / met | r15 |
| Hold, routed, func120 SS / TT / FF | 0 | -10.4 / -25.6 / -58.6 ps (5 / 98 / 253 endpoints); shift at SS -847.1 ps (177 endpoints) | r15 |
| Clock slew, routed | 60 ps | 194.7 ps at TT (681 clock pins over) | r15 |
| Scan shift through every chain | all 16 shift | all 16, final database, 777 cycles | r15 |
| DRC, LVS, IR drop, power | see `signoff/lsr.limits.toml` | pass: no DRC violation in the 215 windows judged (93,826 markers in 17 rules that stock blocks break too are not judged), LVS by metal tracing (the kit has no device deck), IR drop 1.84% (12.9 mV), 96.7 mW of which 82.0 mW macros | r15 |
| Complete sign-off | SIGNOFF PASS | SIGNOFF OPEN, not signed off: slack, clocks and electrical stay open (`signoff/pending`); drc, lvs, routing and the other 22 groups pass | r15 |

The design is not signed off. What is not met stands in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit 9c7c447. From then on an RTL change needs a reason from a report, a
review or a failing test. Changes since the freeze, each with its reason:

- `(* keep *)` on each store column's `column_word` (rtl/lsr_store_column.sv). Global routing of
  run r04 overflowed where the read data of columns 0 and 3 ran to the channels of columns 1 and 2:
  synthesis had merged the OR trees of neighbouring columns into one. Function unchanged; the bench
  passes as before (run r05).
- `s_axi_bvalid` and `s_axi_rvalid` held low while the cfg reset is asserted
  (rtl/lsr_axi_slave.sv). The gate-level runs on the synthesized netlist failed from one random
  start ("AXI write response without a write" at 31 ns, all nine runs): the slave's state
  register resets on the cfg clock, which need not run while the reset is held, and the AMBA AXI
  specification has a slave drive BVALID and RVALID low in reset. The RTL bench passes as before.

The outline that 52% utilization gives for the frozen design is derived in the specification
(section Floorplan): a core of 502.36 x 200.88 um (501.55 x 200.61 um before the change above).

## Known weaknesses

- Three mutants survive the bench: the second stage of one read-pointer synchronizer bit
  clocked on the falling edge (seen at the pins only as the link cycle in which a full FIFO
  takes pairs again, which the interface document leaves open), the jump-line limit in the
  register block (checked again in the scan timing, so the pins do not change), and an
  inverted overflow toggle at its synchronizer (cleared by every reset before it can act).
- The clock trees do not meet the plan's insertion and skew targets. Run r13 (final SPEF) read
  core insertion 747 ps and skew 392 ps at SS and cfg insertion 491 ps. Run r15's tree (latency
  balancing on, the macros' gates placed by timing) reads on its database, with placement
  parasitics, core insertion 747.0 ps and skew 233.9 ps at SS (494.3 and 151.6 ps at FF) and cfg
  insertion 556.0 ps. Most of the insertion is the tree builder's latency balancing (delay buffers
  ahead of the ungated register tree); without it (run r14) the registers' own spread stays and
  hold repair needs far more cells (record r15).
- `flow/macro_clocks.tcl` reconnects a macro's gate to a net up its branch without weighing the
  distance to that net's driver: in run r15 one delay buffer at (271, 158) um drives two bank gates
  at the die's south edge (285.6 ps of slew at TT on the tree database), and those banks came after
  their writers again. The lead it aims at (80 ps) comes out at 80 to 110 ps, in steps of one
  buffer.
- The flow repairs hold in func120 only (after the tree at FF and then at SS). A pass in shift
  constraints buffered the cfg registers' functional inputs, which shift mode does not use (run
  r08). In run r15 hold misses at SS by 10.4 ps (5 endpoints), at TT by 25.6 ps and at FF by
  58.6 ps (253 endpoints, the packer's write data to the write slots), and in shift by 847.1 ps at
  SS: in shift mode the cfg registers take scan_clk at 1.433 ns at SS against a mean of 0.607 ns
  over the port registers, so the scan input of their chain and the paths into them miss hold.
- Slew and capacitance are repaired after the tree step since run r15 (run r13 broke the slew
  limit at 146 pins and capacitance at 9). Clock slew is not: on run r15's tree database (TT,
  placement parasitics) 1,008 clock pins are over 60 ps, most on the leaf nets of the link FIFO's
  64 entry gates, whose registers lie scattered (110 to 176 ps), and one leaf of the packer's ring
  slots (194.5 ps).
- Global routing: the router's extra iterations move nets off crowded gcells onto long detours, and
  with clock nets held on M4 and above, as the platform sets them, the banks' pin edges stayed
  crowded (runs r14 and r15's first route: about 146 track units over after 25 iterations and
  setup -947.7 ps at SS with global-route parasitics). Run r15 routes clock nets on M2 to M7
  without the tree's non-default rule and without the router's pin access ahead of it; the pin
  access was not tried alone. Clock wires on M2 and M3 are more resistive than the M5 that the
  tree step estimates with.
- The ECO stage's hold round (`flow/eco.tcl`) is left out by default (`ECO_HOLD=0`): it has not
  run to its end on this block. On run r13's routed database it found 436 endpoints failing hold
  at FF and met its estimate (+5.0 ps) with 16 buffers, but it removed the wires of 17,676 nets
  for rerouting, and the trial was stopped in that detailed route to free the cores for run r14. Its extraction drops the detailed router's patch wires from the database in memory; the hold round still writes its database from that session, and only the setup round keeps them (its swaps are applied in a session of their own, since run r15's first sign-off found 27,750 M2 minimum-area markers on a database written after extraction). Its setup round swaps cells itself, since repair_timing's swap crashed on run
  r13's routed database (OpenROAD signal 11 in the global router's callback on
  `dbInst::swapMaster`); on that database the round took setup at SS from -137.7 to -100.5 ps
  (TNS -3.41 to -0.20 ns) with 574 swaps, and six endpoints are left whose paths have no cell
  left to swap. On a routed copy of
  the kit's small example block its hold round's detailed route stopped on nets that it left
  unconnected (DRT-0206), until the wires of the nets beside the new cells and along their runs of
  abutting cells were removed as well; a last trial, with those and the nets of its first failure
  removed, stopped on a maze-route failure (DRT-0255). The setup round (threshold-voltage swaps)
  took setup at SS in func120 from -27.6 to +0.1 ps with 47 swaps on run r09's global-routed
  database (placement parasitics, as a trial of the script).
- The mode-switch simulation with the layout's delays (`make mode-switch-sdf`) covers the mux's
  cone only, with one set of delays a run (late at SS, early at FF) and without timing checks, so
  no synchronizer goes metastable in it. Icarus ignores the SDF's conditional delays; 27 arcs keep
  Liberty's unconditional delay. Its SDF session enables the blocked source gate's arc again,
  which func120 leaves out, so that both sources carry their delays.
- Run r14's routed database (tree without latency balancing, global route with 148 track units
  over after 25 extra iterations) read setup -778.3 ps and hold -385.9 ps at SS in func120; run
  r15 found the cause in the global route's detours (record r15). Run r14 was not signed off.
- Detailed routing stops after eight iterations (`flow/route.mk`); run r13 needed all eight
  (1 h 46 min) and ended clean, but sign-off still finds one M4 corner-spacing violation at a bank
  pin. Antenna repair after detailed routing is left out (the kit has no antenna rules, as
  sign-off notes).
- The Liberty views are written for func120 only, at SS and FF.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with its slang frontend, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/run` installs what the machine lacks.

## Test command

    make check

It runs the model's unit tests (59 pass), `signoff run signoff/lsr.toml --only
lock,design,bench,coverage,mutants`, and the flow gate: the flow from synthesis through
placement, `scripts/check_placed.tcl` (legal macros and cells, every supply pin on its net),
`scripts/check_floorplan.py` on the placed database and on its failing case, and `signoff run
--early` on the placed database. What is not met stands in `signoff/pending`, so the verdicts
are SIGNOFF OPEN or PARTIAL. The flow gate took about 25 minutes at 8 threads before placement became routability-driven (run r08: placement 15 minutes), and the whole test command about 32.

The flow's stages reuse a kept build folder by content: `flow/reuse.py` records a hash of each
stage's input files (chained through the stages before it) once the stage has run, and before
synthesis it brings forward the dates of every stage whose inputs are unchanged, so that a fresh
checkout, which dates every source anew, does not start from synthesis again. At the first stage
whose inputs changed, that stage and the later ones decide by date as usual. `flow/Makefile` itself
is not hashed: after a change to a stage's command there, remove `build/flow/stamps`.

`make signoff` rebuilds the flow to GDS, runs the complete sign-off and then the project's own
checks: the clock trees on the routed database with its SPEF (`scripts/check_clocks.py`: skew,
insertion through the mux and to the cfg registers, SLVT share, utilization; `make clock-check`
runs it on the tree step's database), a four-state simulation of the final netlist
(`scripts/four_state_sim.py`), a shift through every scan chain (`scripts/scan_shift_sim.py`),
the mode-switch simulation with the layout's delays (below) and the hand-off views (`make views`,
into `build/views/`: GDS, LEF abstract, Liberty for func120 at each corner, each written in a session of its own from an SDC without the clock ports'
driving cell, netlist, SPEF, the SDC of the three modes and the pin order of every edge).

`make mode-switch-sdf` repeats the pulse-width check of the clock mux (interface document, Clock
select) on the final netlist with the layout's delays. For each of SS and FF an OpenROAD session
writes an SDF in func120's constraints, with the arc of the blocked source gate enabled again so
that both sources carry their delays, and `scripts/mode_switch_sdf_sim.py` simulates the cone of
the mux output and `cfg_clk_out` (211 of 63,612 cells on run r13) in Icarus with the kit's cell
models, on the late delays at SS and the early ones at FF. Both clocks run through a power-on
reset, and then `clk_sel` switches both ways, 24 times with the toggle stepped by 173 ps and in
pulses and bursts too short for the synchronizers. Every output edge must arrive exactly at one
source's SDF latency, the mux must settle on the selected source each time, and no phase at the
select or at the gates and the OR ahead of it may be narrower than half a `clk_a` period less
the largest rise-to-fall difference of the source paths (482.3 ps at SS, 487.4 ps at FF on run
r15). On run r15 the narrowest phases at the mux output are 485.9 ps high and 500.1 ps low at SS
(490.1 and 495.9 ps at FF), with 36 switches each way (run r13: 488.9 and 497.1 ps at SS), and `make mode-switch-sdf-case` shows the check
failing when the enable of the `clk_a` gate is tied high (a 20.4 ps phase at the OR). Icarus
applies no timing checks, so no synchronizer goes metastable in this simulation.

## Flow

`flow/config.mk` drives OpenROAD-flow-scripts; `flow/Makefile` adds the project's steps.

- Synthesis at the slow corner over LVT, RVT and SLVT; `flow/floorplan.py` derives the outline
  and places the macros as the specification's floorplan section plans them.
- Scan flops are swapped in after the floorplan and stitched into 16 chains by domain after the
  first placement (`flow/scan_swap.tcl`, `flow/scan_stitch.tcl`).
- Placement is timing- and routability-driven at a density of 0.60.
- The tree step (`flow/cts_setup.tcl`, `flow/cts_repair.tcl`, builder flags in `flow/cts.mk`):
  the tree builder with its latency balancing, clock wires estimated on M5, every clock gate SLVT
  (ICGx5 before a macro, ICGx2 elsewhere), the mux's and the divider's selects held beside the OR
  gate at the clock pins, the divider's flop clocked from the mux output, each macro's gate moved
  up its branch to the lowest net from which the macro's clock pin comes at least 80 ps ahead of
  the earliest register that writes it (`flow/macro_clocks.tcl`, at SS with placement
  parasitics), the chains ordered by leaf clock net (`flow/scan_reorder.tcl`), slew and
  capacitance repair, then setup repair.
- Hold is repaired after the tree in func120's constraints, at the fast corner and then at the
  slow one, a session each, with the kit's HB delay cells allowed (`flow/hold_repair.tcl`).
- Global routing keeps 0.25 of M2 and M3 back, 0.05 of M4 (the banks' pin layer) and 0.15 of M5
  to M7, lets clock nets use M2 to M7 without the tree builder's non-default rule, and leaves out
  the router's pin access ahead of it (`flow/grt_layers.tcl`, reasons and trials of run r15
  there), with ten extra iterations at most; the step's closing incremental routes take
  `-allow_congestion` as its first route does, and where they end congested the step's closing
  estimate takes placement parasitics. Detailed routing stops after eight iterations with no
  antenna rounds after it (`flow/route.mk`, an input of global routing alone in the reuse
  record). Global and detailed routing take fourteen threads, the other steps eight.
- A timing ECO on the routed database (`flow/eco.tcl`, `make flow-eco`), each round in a session
  of its own with parasitics extracted from the wires: hold in func120 at the fast corner by
  buffers (new cells legalized with every other cell held, the wires of the touched nets and of
  the nets beside the new cells removed and routed again, fill placed again; where the router
  stops on nets it left unconnected, those are removed too and the round runs again, three times
  at most), then setup in func120 at the slow corner by threshold-voltage swaps alone, which
  change no wire (every cell of every failing path to SLVT, in rounds, up to 20% of the cells in
  SLVT), applied to the routed database in a session without extraction, which would drop the
  router's patch wires. A round without violations leaves the database unchanged; `ECO_HOLD` (0 by default)
  and `ECO_SETUP` (1) select the rounds (see Known weaknesses).

`make clock-cases` shows each clock check failing on its bad
inputs in `tests/cases/`. The shift simulation fails (exit 1) when a chain description gives a
wrong length (`tests/cases/scan_chains_wrong_length.tsv`, written for the chains of run r04).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, macro models |
| `model/` | Python reference model, its tests and the vector generator |
| `constraints/` | SDC of the modes func120, func90 and shift, and the flow's SDC |
| `flow/` | ORFS configuration, floorplan, pins, power grid, scan hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tests/cases/` | inputs written for the project's tests |
| `runs/` | run table and records |
