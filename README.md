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

![Routed layout: banks in blue, flip-flops in orange, clock cells in red, other cells in green (run r44)](runs/r44-final.png)

The design is given in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, what the chip needs from the block in `doc/integration.rst`, the review
findings in `doc/design_review.rst` and the known weaknesses in `doc/known_weaknesses.rst`.
Runs are recorded in `runs/` (`runs/index.rst`); the RTL's freeze and the changes since release
1.0 are listed in record r37.

**The block is not signed off.** Run r44, one uninterrupted `make signoff` from a clean checkout
of commit 5ff8fc0, gives `SIGNOFF PASS lsr: 27 passed`, and its own checks pass except core
insertion through the mux: 384.7 ps at SS in func120 and 386.4 ps in func90 against a limit of
350 ps. That is the best figure so far (run r37: 400.5 ps) and stands in `signoff/pending`. Core
skew (55.4 ps at SS, 47.9 ps at FF) and cfg insertion (387.4 ps at SS) pass. Run r44's final
database is the base for the hand-off, and `make views` writes the views from it.

Run r44 carries the current RTL (commit 25468ba and later): the core ignores host requests while
the host domain is in reset, the lines before the first band read after a core reset are black,
the phase-7 banks return a word that still waits in the packer or its slot, and the link input has
one register. Its flow bounds the half-tap groups at 100 um and routes the core taps' and
half-taps' nets with the trunk on M6 and M7 (commit 1e1e4f4). Release 1.0 (tag `v1.0`) is run r23
of commit 949750c, SIGNOFF OPEN. Release 1.1 is not tagged.

## Targets and results

Figures of run r44 (commit 5ff8fc0, one `make signoff` from a clean checkout) unless another run is named. r37 is commit e47f63c, r34 commit 84a08e6, r27 commit ee9b69d and r23 commit 949750c (release 1.0).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells (synthesis) | about 48,000 planned, 144,000 at most | 53,325 (r27, before the RTL's mends: 51,262, 46,446 without buffers and ties) | r44, r27 |
| Crossbar width (`FETCH_WORDS`) | 2 to 4 | 4 (2 cannot serve every footprint) | r01 |
| Outline | 52% utilization at 2.5:1, at most 102,438 um2 | core 502.362 x 200.88 um, die 504.52 x 203.04 um (102,437.7 um2), passes; 53.0% utilization at the start, 55.2% at the end | r44 |
| Throughput | 786 Mpixel/s | 786.6 Mpixel/s | r44 |
| Line start to first pixel at the east pins | 13 core cycles at most, equal in both modes | 13 in func120 and in func90, every line measured | bench, commit 5dc520b |
| Narrowest mux phase in a mode switch, layout's delays | half a `clk_a` period less the source paths' rise-fall difference | passes: 489.9 ps against 486.8 ps at SS, 492.5 against 490.9 ps at FF, 72 switches | r44 |
| Lines after a mode switch without a race flag | the first 12 | met on RTL and on the synthesized and final netlists (`test=switch`) | r44 |
| Bench runs on RTL and both netlists | all pass | all twelve pass on both netlists from three random starting values and all-ones (sign-off's gate simulations, `test=poweron`, `test=restart` and `test=deadline` among them); on RTL from all-ones, all-zeros and random starting values as well (48 runs, commit fcafd93) | r44, bench |
| Mutants caught, all modules / control logic | 85% / 70% | 27 of 30 / 19 of 20 (survivors in `doc/known_weaknesses.rst`) | r44 |
| Line and branch coverage | 90% | passes (99.7% lines, 98.4% branches) | r44 |
| Setup, routed, func120 / func90 | 0 | met: +5.1 ps in func120 at SS, +233.7 ps at TT, +360.0 ps at FF; func90 +301.7 ps at SS; after the ECO's swap rounds (557 cells to SLVT) | r44 |
| Hold, routed, functional modes | 0 | met at every corner (+10.0 ps at FF) | r44 |
| Hold, routed, shift | 0 | met at SS, TT and FF (+10.0 ps at FF; r39: output hold -16.0 ps at FF) | r44, r39 (1304b1f) |
| Core insertion through the mux, SS | 350 ps | 384.7 ps in func120, 386.4 ps in func90, fails; the best so far (r37: 400.5 ps; r34: 472.1 ps) | r44, r37, r34 |
| Insertion to the cfg registers, SS | 420 ps | 387.4 ps in func120, 389.0 ps in func90, passes | r44 |
| Core skew, every sink with macros, late and early at SS and FF | 80 ps | 55.4 / 45.2 ps at SS, 47.9 / 38.2 ps at FF, passes | r44 |
| Clock slew, port skew, clock structure | sign-off's limits | pass in sign-off | r44 |
| Slew / capacitance | 0.32 ns / Liberty's | within the limits at every pin, mode and corner | r44 |
| SLVT share of cells | 25% at most | 13.22% | r44 |
| Global routing | no overflow | 2 track units over after the extra iterations, one on M2 and one on M4 (r34: 25); detailed routing clean | r44, r34 |
| Detailed routing, DRC, LVS | no violation | 0 router violations; sign-off drc, lvs and routing pass | r44 |
| Static IR drop | 3% of 0.63 V | passes, 1.15% (estimate: typical-only SRAM views) | r44 |
| Power | | 97.15 mW, passes its limit (estimate) | r44 |
| Four-state simulation after reset | no unknown control output | every control output known after reset, 6 of 6 host accesses answered, `SCAN_ROW` 2,592 then 2,593 and `UPDATE_STATE` 0, on the final netlist | r44 |
| Scan shift | all 16 chains | 16 chains shift as described (779 cycles) | r44 |
| Hand-off views | GDS, LEF, Liberty of the modes at SS and FF with early copies, netlist, SPEF, SDC, pin order | written by `make views` from r44's final database; timed against the block (`make views-compare`): input setup and hold limits up to 56.5 and 51.0 ps optimistic, earliest output arrivals at most 9.1 ps late (r34: 37.1, 28.0 and 10.0 ps), so flat timing or 55 ps of hold margin across the boundary | r44 |
| Complete sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed) from a clean checkout | r44 |

Figures on paths through the SRAM macros, the power and the IR drop rest on the kit's
typical-only SRAM views and are estimates.

## Closed and open

Closed in sign-off on run r44's database, built by one `make signoff` from a clean checkout:
function on RTL and both netlists, throughput, latency, the mode switch, the outline, setup and
hold in every mode and corner, slew and capacitance, routing, DRC and LVS, the power grid, clock
slew and the port budgets. The own checks on the same database close core skew, cfg insertion,
the SLVT share, the four-state simulation, the scan shift, the mode switch with the layout's
delays and the views.

Open: core insertion through the mux, 384.7 ps at SS against 350 ps (`signoff/pending`, with the
attempts made and the latency budget in the specification, section Clock structure), and
release 1.1.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with its slang frontend, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/run` installs what the machine lacks.

## Test command

    make check

It runs the model's unit tests, the cases of `flow/spef_drop_nets.py`, `signoff run
signoff/lsr.toml --only lock,design,bench,coverage,mutants`, and the flow gate: the flow from synthesis through
placement, `scripts/check_placed.tcl` (legal macros and cells, every supply pin on its net),
`scripts/check_floorplan.py` on the placed database and on its failing case, and `signoff run
--early` on the placed database. What is not met stands in `signoff/pending`, so the verdicts
are SIGNOFF OPEN or PARTIAL. CI's last landing took 1,555 s with its installs.

`make signoff` rebuilds the flow to GDS from the committed files, runs the complete sign-off and
then the project's own checks, and fails if either fails. At fifteen cores with nothing else on
the machine, run r44 took 2 h 27 min from the start to the GDS (12 min through placement, 25 min
of detailed routing, 1 h 24 min for the ECO with its reroute, touch-up passes and swaps), 19 min
for the sign-off command and 10 min for the own checks; its exit status was 2, from the clock
check's core insertion. The checks are the clock structure on the routed database with its SPEF
(`scripts/check_clocks.py`: skew, insertion through the mux and to the cfg registers, SLVT
share), a four-state simulation of the final netlist through reset and the first host accesses
after it, a shift through every scan chain, the mode-switch simulation with the layout's delays (`make mode-switch-sdf`),
and the hand-off views (`make views`, into `build/views/`). The flow's stages are described in
the specification (section Implementation). `flow/reuse.py` lets a kept build folder skip the
stages whose inputs did not change.
