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

![Routed layout: banks in blue, flip-flops in orange, clock cells in red, other cells in green (run r23)](runs/r23-final.png)

The design is given in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, what the chip needs from the block in `doc/integration.rst`, the review
findings in `doc/design_review.rst` and the known weaknesses in `doc/known_weaknesses.rst`.
Runs are recorded in `runs/` (`runs/index.rst`).

**The block is not signed off.** Release 1.0 is run r23: one uninterrupted `make signoff` from
a clean checkout of commit 949750c and an empty build folder, SIGNOFF OPEN with slack and
electrical open (`signoff/pending`), and the own clock check missing skew and both insertions.
Its open items: hold in shift at FF (-12.1 ps, 17 endpoints; setup and the functional modes'
hold are met everywhere), slew at 92 pins at SS and capacitance at one pin, core skew 108.3 ps,
core insertion 490.9 ps and cfg insertion 497.0 ps at SS. Causes and attempts are in the run
records and `doc/known_weaknesses.rst`. The release's views come from r23's routed database.

## Targets and results

Figures of run r23 (commit 949750c) unless another run is named; r18 is commit 5dc520b.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells (synthesis) | about 48,000 planned, 144,000 at most | 51,262 (46,446 without buffers and ties) | r23 |
| Crossbar width (`FETCH_WORDS`) | 2 to 4 | 4 (2 cannot serve every footprint) | r01 |
| Outline | 52% utilization at 2.5:1, at most 102,438 um2 | core 502.362 x 200.88 um, die 504.52 x 203.04 um (102,437.7 um2): passes | r23 |
| Throughput | 786 Mpixel/s | 786.6 Mpixel/s | r23 |
| Line start to first pixel at the east pins | 13 core cycles at most, equal in both modes | 13 in func120 and in func90, every line measured | bench, commit 5dc520b |
| Narrowest mux phase in a mode switch, layout's delays | half a `clk_a` period less the source paths' rise-fall difference | passes: 489.8 ps against 485.9 ps at SS, 492.5 against 490.6 ps at FF, 72 switches | r23 |
| Lines after a mode switch without a race flag | the first 12 | met on RTL, the synthesized and the final netlist (`test=switch`) | r23 |
| Bench runs on RTL | all pass | all pass | r23 |
| Mutants caught, all modules / control logic | 85% / 70% | 27 of 30 / 20 of 20 (survivors in `doc/known_weaknesses.rst`) | r23 |
| Line and branch coverage | 90% | passes | r23 |
| Setup, routed, SS, func120 / func90 | 0 | met at SS, TT and FF in every mode (+2.0 ps at SS by the ECO's timer) | r23 |
| Hold, routed, SS / TT / FF, functional modes | 0 | met at every corner (r20: -39.4 ps at FF) | r23 |
| Hold, routed, shift | 0 | met at SS and TT; -12.1 ps at FF (17 endpoints, host inputs to the cfg registers) | r23 |
| Core insertion through the mux, SS | 350 ps | 490.9 ps at SS, 366.5 ps at FF (r18: 480.2 / 350.0 ps) | r23, r18 |
| Insertion to the cfg registers, SS | 420 ps | 497.0 ps (r18: 417.7 ps, passed) | r23, r18 |
| Core skew, every sink with macros | 80 ps | 108.3 ps at SS, 105.1 ps at FF (r18: 93.5 / 92.4 ps) | r23, r18 |
| Clock slew, port skew, clock structure | sign-off's limits | pass in sign-off | r23 |
| Slew / capacitance | 0.32 ns / Liberty's | slew over at 92 pins at SS, 46 at TT, 49 at FF; capacitance over at one pin (r20: 998 and 165) | r23 |
| SLVT share of cells | 25% at most | 9.28% | r23 |
| Global routing | no overflow | 27 track units over after the extra iterations, 1,992,908 um | r23 |
| Detailed routing, DRC, LVS | no violation | 0 router violations; sign-off drc, lvs and routing pass | r23 |
| Static IR drop | 3% of 0.63 V | passes (estimate: typical-only SRAM views) | r23 |
| Power | | 96.6 mW, passes its limit (estimate) | r23 |
| Four-state simulation after reset | no unknown control output | every control output known after reset | r23 |
| Scan shift | all 16 chains | 16 chains shift as described (777 cycles) | r23 |
| Hand-off views | GDS, LEF, Liberty of the modes at SS and FF, netlist, SPEF, SDC, pin order | written by `make views`, each timing view in a session of its own; timed against the block (`make views-compare`): up to 28.5 ps optimistic for input hold and 33.0 ps for output hold across the boundary, so 35 ps of margin or flat timing | r23 |
| Complete sign-off | SIGNOFF PASS | SIGNOFF OPEN (open: slack, electrical) | r23 |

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
setup, hold in the functional modes, routing, DRC and LVS, the power grid, scan shift, clock slew
and the port budgets.

Open (each in `signoff/pending` with its figure and cause): hold in shift at FF, signal slew and
one capacitance pin, core skew, core insertion and cfg insertion (own check). The ECO routes the
block again after its last hold repair, and the clock nets with it, which moves skew and the cfg
insertion (record r20) and leaves small hold misses (records r22, r23); its slew repair leaves long
M2 and M3 wires over the limit (known weaknesses, Timing ECO). The clock structure's insertion
misses by design of its trunk (record r16).

Since release 1.0 (tag `v1.0`), the ECO and the hold repair after the tree read parasitics before
their SDC, as sign-off does (the cause of r23's shift hold miss, known weaknesses, Timing ECO), and
a hold round after the ECO's reroute was tried on a scratch database (records r24, r25). No
complete run has built these commits; the README's figures are release 1.0's.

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
then the project's own checks (2 h 53 min in all at fifteen cores shared with other runs, run r23): the clock structure on the
routed database with its SPEF (`scripts/check_clocks.py`: skew, insertion through the mux and
to the cfg registers, SLVT share), a four-state simulation of the final netlist, a shift through
every scan chain, the mode-switch simulation with the layout's delays (`make mode-switch-sdf`),
and the hand-off views (`make views`, into `build/views/`). The flow's stages are described in
the specification (section Implementation). `flow/reuse.py` lets a kept build folder skip the
stages whose inputs did not change.
