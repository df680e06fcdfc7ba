# Late-stage reprojection store

The late-stage reprojection store re-warps each row of one eye's 2,560 x 2,560 image with
the newest head pose just before the micro-OLED panel scans it. Pixel pairs from the link
receiver (450 MHz) are packed into 256-bit words and kept in a ring of 12 rows in 16
`fakeram7_256x256` banks. The block's own raster counters walk the panel, a coordinate unit
gives each output pixel an affine source point from a double-buffered per-band table
(two `fakeram7_128x64` macros, written over AXI4-Lite), a four-port crossbar fetches the
2x2 footprint and a bilinear sampler sends one pixel per core cycle to the panel at
1,014 MHz (120 Hz) or 760.5 MHz (90 Hz). It is a flat ASAP7 block of 504.52 x 203.04 um,
timed at the SS corner (0.63 V, 100 C).

![Routed layout: banks in blue, flip-flops in orange, clock cells in red, other cells in green (run r20)](runs/r20-final.png)

The design is given in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, what the chip needs from the block in `doc/integration.rst`, the review
findings in `doc/design_review.rst` and the known weaknesses in `doc/known_weaknesses.rst`.
Runs are recorded in `runs/` (`runs/index.rst`).

**The block is not signed off.** Run r20 built it with one uninterrupted `make signoff` from a
clean checkout of commit b3c8c85 and an empty build folder: SIGNOFF OPEN, with slack and
electrical open (`signoff/pending`), and the own clock check missing skew and both insertions.
Run r18 (commit 5dc520b) is the better routed database for setup, slew and the clocks; r20 is the
first to meet the outline limit and to end in SIGNOFF OPEN. The faults that r20 showed in the ECO
are mended in the commits after it and tried on r20's routed database in run r21, but no complete
run has built them. Release 1.0 is not yet made: it waits for a clean run of the mended flow.

## Targets and results

Figures of run r20 (commit b3c8c85) unless another run is named; r18 is commit 5dc520b.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells (synthesis) | about 48,000 planned, 144,000 at most | 51,262 (46,446 without buffers and ties) | r20 |
| Crossbar width (`FETCH_WORDS`) | 2 to 4 | 4 (2 cannot serve every footprint) | r01 |
| Outline | 52% utilization at 2.5:1, at most 102,438 um2 | core 502.362 x 200.88 um, die 504.52 x 203.04 um (102,437.7 um2): passes | r20 |
| Throughput | 786 Mpixel/s | 786.6 Mpixel/s | r20 |
| Line start to first pixel at the east pins | 13 core cycles at most, equal in both modes | 13 in func120 and in func90, every line measured | bench, commit 5dc520b |
| Narrowest mux phase in a mode switch, layout's delays | half a `clk_a` period less the source paths' rise-fall difference | passes at SS and FF, 72 switches (r18: 489.5 ps against 487.7 ps at SS, 492.3 against 491.3 ps at FF) | r20, r18 |
| Lines after a mode switch without a race flag | the first 12 | met on RTL, the synthesized and the final netlist (`test=switch`) | r20 |
| Bench runs on RTL | all pass | all pass | r20 |
| Mutants caught, all modules / control logic | 85% / 70% | 27 of 30 / 20 of 20 (survivors in `doc/known_weaknesses.rst`) | r20 |
| Line and branch coverage | 90% | passes | r20 |
| Setup, routed, SS, func120 / func90 | 0 | -327.4 ps in func120 (45 endpoints; the ECO's HB1xp67 slew buffers). r18: -65.9 ps (4). The mended ECO on r20's database: met at SS, TT and FF | r20, r18, r21 |
| Hold, routed, SS / TT / FF, functional modes | 0 | met at SS; -5.1 ps at TT (1), -39.4 ps at FF (6). r18: -9.4 / -23.4 ps (27 at FF) | r20, r18 |
| Hold, routed, shift | 0 | -68.3 / -58.7 / -57.3 ps at SS / TT / FF (32 at FF; r18: -59.1 ps, 177). The mended ECO: met at SS, -2.2 ps at TT, -38.5 ps at FF (7) | r20, r21 |
| Core insertion through the mux, SS | 350 ps | 488.1 ps at SS, 362.6 ps at FF (r18: 480.2 / 350.0 ps) | r20, r18 |
| Insertion to the cfg registers, SS | 420 ps | 471.3 ps (r18: 417.7 ps, passed) | r20, r18 |
| Core skew, every sink with macros | 80 ps | 110.3 ps at SS, 112.3 ps at FF (r18: 93.5 / 92.4 ps) | r20, r18 |
| Clock slew, port skew, clock structure | sign-off's limits | pass in sign-off | r20 |
| Slew / capacitance | 0.32 ns / Liberty's | 998 pins over at SS, capacitance at 165 (r18: 329 pins; the mended ECO: 125 pins, capacitance passes) | r20, r18, r21 |
| SLVT share of cells | 25% at most | 10.77% | r20 |
| Global routing | no overflow | 20 track units over after ten extra iterations, 1,993,486 um (r18: 2) | r20 |
| Detailed routing, DRC, LVS | no violation | 0 router violations; sign-off drc, lvs and routing pass | r20 |
| Static IR drop | 3% of 0.63 V | passes (estimate: typical-only SRAM views) | r20 |
| Power | | 96.6 mW, passes its limit (estimate) | r20 |
| Four-state simulation after reset | no unknown control output | every control output known after reset | r20 |
| Scan shift | all 16 chains | 16 chains shift as described (777 cycles) | r20 |
| Hand-off views | GDS, LEF, Liberty of the modes at SS and FF, netlist, SPEF, SDC, pin order | written by `make views`; r18's views timed against the block (`make views-compare`): up to 35 ps optimistic for hold across the boundary | r20, r18 |
| Complete sign-off | SIGNOFF PASS | SIGNOFF OPEN (open: slack, electrical) | r20 |

Figures on paths through the SRAM macros, the power and the IR drop rest on the kit's
typical-only SRAM views and are estimates.

## RTL freeze

The RTL was frozen at commit 9c7c447. From then on an RTL change needs a reason from a report,
a review or a failing test. Changes since the freeze:

- `(* keep *)` on each store column's `column_word` (`rtl/lsr_store_column.sv`). Global routing
  of run r04 overflowed where synthesis had merged the OR trees of neighbouring columns.
  Function unchanged (run r05).
- `s_axi_bvalid` and `s_axi_rvalid` held low while the cfg reset is asserted
  (`rtl/lsr_axi_slave.sv`). Gate-level runs from a random start saw a write response without a
  write, because the slave's state register resets on a clock that need not run in reset.

## Status

Closed: function on RTL and both netlists, throughput, latency, the mode switch, the outline,
routing, DRC and LVS, the power grid, scan shift, clock slew and the port budgets.

Open (each in `signoff/pending` with its figure and cause): setup and hold, signal slew and
capacitance, core skew, core insertion and cfg insertion (own check). Their causes as read in runs
r19 and r20 are in those records and in `doc/known_weaknesses.rst`: the ECO's slew buffers were
delay cells, the flow's timer did not see gated registers in shift, and the ECO's reroute moves the
clock wires. The first two are mended after run r20 (flow/eco.tcl, flow/hold_repair.tcl) and
await a complete run; the third is not yet addressed. The clock structure's insertion misses by
design of its trunk (record r16).

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with its slang frontend, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/run` installs what the machine lacks.

## Test command

    make check

It runs the model's unit tests, the cases of `flow/spef_drop_nets.py` (`tests/spef_drop_nets_cases.sh`), `signoff run signoff/lsr.toml --only
lock,design,bench,coverage,mutants`, and the flow gate: the flow from synthesis through
placement, `scripts/check_placed.tcl` (legal macros and cells, every supply pin on its net),
`scripts/check_floorplan.py` on the placed database and on its failing case, and `signoff run
--early` on the placed database. What is not met stands in `signoff/pending`, so the verdicts
are SIGNOFF OPEN or PARTIAL. CI's last landing took 1,539 s with its installs.

`make signoff` rebuilds the flow to GDS from the committed files, runs the complete sign-off and
then the project's own checks (2 h 32 min in all at fifteen cores, run r20): the clock structure on the
routed database with its SPEF (`scripts/check_clocks.py`: skew, insertion through the mux and
to the cfg registers, SLVT share), a four-state simulation of the final netlist, a shift through
every scan chain, the mode-switch simulation with the layout's delays (`make mode-switch-sdf`),
and the hand-off views (`make views`, into `build/views/`). The flow's stages are described in
the specification (section Implementation). `flow/reuse.py` lets a kept build folder skip the
stages whose inputs did not change.
