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

![Routed layout: banks in blue, flip-flops in orange, clock cells in red, other cells in green (run r34)](runs/r34-final.png)

The design is given in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, what the chip needs from the block in `doc/integration.rst`, the review
findings in `doc/design_review.rst` and the known weaknesses in `doc/known_weaknesses.rst`.
Runs are recorded in `runs/` (`runs/index.rst`).

**Sign-off passes from a clean checkout; the block is not signed off, since the own clock check
still misses three targets.** Run r34, one uninterrupted `make signoff` from a clean checkout of
commit 84a08e6 (the committed flow), gives `SIGNOFF PASS lsr: 27 passed` (setup +3.4 ps at SS,
hold +10.0 ps at FF, slew and capacitance within their limits, DRC, LVS and the rest passing). Its
own clock check meets core skew at SS (65.0 ps, limit 80) but misses it at FF (81.1 ps), and
misses core insertion (472.1 ps at SS, limit 350) and cfg insertion (457.1 ps at SS, limit 420),
each after three attempts (`signoff/pending`). Run r32, the same make on commit 43741c6 (the flow
before the branch trim), reproduced run r31's database figure for figure with SIGNOFF PASS and
core skew 107.1 ps. Release 1.0 (tag `v1.0`) is run r23 of commit 949750c, SIGNOFF OPEN; its
views come from r23's routed database. Run r34's routed database is the base for the hand-off.

## Targets and results

Figures of run r34 (commit 84a08e6, one `make signoff` from a clean checkout) unless another run is named; r32 is commit 43741c6 (the same make, the flow before the branch trim; r31 is the same database built in steps), r27 is commit ee9b69d, r23 is commit 949750c (release 1.0), r18 is commit 5dc520b.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells (synthesis) | about 48,000 planned, 144,000 at most | 51,262 (46,446 without buffers and ties) | r27 |
| Crossbar width (`FETCH_WORDS`) | 2 to 4 | 4 (2 cannot serve every footprint) | r01 |
| Outline | 52% utilization at 2.5:1, at most 102,438 um2 | core 502.362 x 200.88 um, die 504.52 x 203.04 um (102,437.7 um2): passes | r27 |
| Throughput | 786 Mpixel/s | 786.6 Mpixel/s | r27 |
| Line start to first pixel at the east pins | 13 core cycles at most, equal in both modes | 13 in func120 and in func90, every line measured | bench, commit 5dc520b |
| Narrowest mux phase in a mode switch, layout's delays | half a `clk_a` period less the source paths' rise-fall difference | passes: 489.8 ps against 485.9 ps at SS, 492.5 against 490.6 ps at FF, 72 switches | r34 |
| Lines after a mode switch without a race flag | the first 12 | met on RTL, the synthesized and the final netlist (`test=switch`) | r27 |
| Bench runs on RTL | all pass | all pass | r27 |
| Mutants caught, all modules / control logic | 85% / 70% | 27 of 30 / 20 of 20 (survivors in `doc/known_weaknesses.rst`) | r27 |
| Line and branch coverage | 90% | passes (99.7% lines, 98.3% branches) | r27 |
| Setup, routed, SS, func120 / func90 | 0 | met: +3.4 ps in func120 at SS, +138.6 at TT, +199.9 at FF; func90 +331.4 ps at SS (r32: +0.5 ps; r27: -3.1 ps) | r34, r32, r27 |
| Hold, routed, SS / TT / FF, functional modes | 0 | met at every corner (+10.0 ps at FF) | r34 |
| Hold, routed, shift | 0 | met at SS, TT and FF (+10.0 ps at FF; r32: +7.4 ps, r29: -0.018 ps, r23: -12.1 ps) | r34, r32, r29, r23 |
| Core insertion through the mux, SS | 350 ps | 472.1 ps at SS, 349.0 ps at FF (r32: 483.1 / 360.2 ps; r18: 480.2 / 350.0 ps) | r34, r32, r18 |
| Insertion to the cfg registers, SS | 420 ps | 457.1 ps (r32: 458.5 ps; r27: 471.8 ps; r23: 497.0 ps; r18: 417.7 ps, passed) | r34, r32, r27, r23, r18 |
| Core skew, every sink with macros | 80 ps | 65.0 ps at SS (passes), 81.1 ps at FF (fails by 1.1 ps); r32: 107.1 / 108.9 ps; r18: 93.5 / 92.4 ps | r34, r32, r18 |
| Clock slew, port skew, clock structure | sign-off's limits | pass in sign-off | r34 |
| Slew / capacitance | 0.32 ns / Liberty's | within the limits at every pin, mode and corner (r27: slew over at 20 / 1 / 0 pins at SS / TT / FF; r23: 92 / 46 / 49) | r34, r27, r23 |
| SLVT share of cells | 25% at most | 9.45% | r34 |
| Global routing | no overflow | 25 track units over after the extra iterations, 1,993,675 um (r27: 23) | r34, r27 |
| Detailed routing, DRC, LVS | no violation | 0 router violations; sign-off drc, lvs and routing pass | r34 |
| Static IR drop | 3% of 0.63 V | passes, 1.18% (estimate: typical-only SRAM views) | r34 |
| Power | | 96.45 mW, passes its limit (estimate) | r34 |
| Four-state simulation after reset | no unknown control output | every control output known after reset | r34 |
| Scan shift | all 16 chains | 16 chains shift as described (777 cycles) | r34 |
| Hand-off views | GDS, LEF, Liberty of the modes at SS and FF, netlist, SPEF, SDC, pin order | written by `make views`, each timing view in a session of its own; timed against the block (`make views-compare`): up to 27.5 ps optimistic for input hold, and earliest output arrivals up to 127.8 ps late (`s_axi_rvalid`; every other port at most 33.2 ps), so flat timing across the boundary (r31: the same within 0.2 ps; r34: hold limits up to 28.0 ps optimistic, `s_axi_rvalid`'s earliest arrival 124.6 ps late, every other port at most 33.1 ps) | r27, r31, r34 |
| Complete sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed) from a clean checkout (r32: the same; r27: OPEN, slack and electrical) | r34, r32, r27 |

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

Closed in sign-off on run r34's database, built by one `make signoff` from a clean checkout:
function on RTL and both netlists, throughput, latency, the mode switch, the outline, setup and
hold in every mode and corner, slew and capacitance, routing, DRC and LVS, the power grid, scan
shift, clock slew and the port budgets.

Not signed off (each in `signoff/pending` with its figure and cause, after three attempts each):
core skew at FF (81.1 ps against 80; 65.0 ps at SS passes: the branch trim balances at SS only,
record r34), core insertion at SS (472.1 ps against 350: the trunk from the mux at the pins sets a
floor of about 410 ps, record r16) and cfg insertion at SS (457.1 ps against 420: the run from the
pins to the east region). Setup at SS has 3.4 ps of room.

Since release 1.0 (tag `v1.0`): the ECO and the hold repair after the tree read parasitics before
their SDC, as sign-off does (the cause of r23's shift hold miss); the ECO's design round splits the
long nets that `repair_design` leaves over the slew limit; its reroute keeps the clock nets' wires;
touch-up rounds after the reroute repair against the rerouted block's SPEF and route only the nets
that they change; and hold swaps take the last hold misses' cells one threshold-voltage step
slower (known weaknesses, Timing ECO; records r27 to r31); half-taps drive at most eight loads and a branch trim balances the leaf branches at SS (records r33 and r34).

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
are SIGNOFF OPEN or PARTIAL. CI's last landing took 1,268 s with its installs.

`make signoff` rebuilds the flow to GDS from the committed files, runs the complete sign-off and
then the project's own checks (2 h 13 min in all at fifteen cores in run r27; the touch-up rounds, their route and the swap rounds added since take about 25 minutes more, runs r29 and r31; runs r32 and r34 shared the machine and took about 3 h 20 min each): the clock structure on the
routed database with its SPEF (`scripts/check_clocks.py`: skew, insertion through the mux and
to the cfg registers, SLVT share), a four-state simulation of the final netlist, a shift through
every scan chain, the mode-switch simulation with the layout's delays (`make mode-switch-sdf`),
and the hand-off views (`make views`, into `build/views/`). The flow's stages are described in
the specification (section Implementation). `flow/reuse.py` lets a kept build folder skip the
stages whose inputs did not change.
