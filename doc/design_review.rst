Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked
concrete cases through it. A second review of the plan followed, also by reading alone.
Each row gives a failing case that held for the plan, its severity, the fix that the
specification now carries (or the reason for none), and the bench run or flow run that
shows it. Bench runs are named by their plusargs in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Footprint words outside the image were fetched and tag-checked. With the identity
       warp at x = 2,559, word w + 1 = 320 maps into another row's words or the unused
       addresses, and row 2,560 at line 2,559 maps to slot 4. The race flag was set on every
       line.
     - serious
     - An in-image bit per port at stage 1. An outside word is not read, counts as black
       and is not checked.
     - ``test=edges``: identity warp over whole lines including lines 0 and 2,559, and
       sub-pixel shifts at every image edge, with no race flag
   * - R2
     - Band 0 of every frame used the previous frame's table, and no band could carry a pose
       newer than the frame start.
     - serious
     - Per-band double buffering with a select bit and a ready mark per band, flipped at
       the band's own blanking read.
     - ``test=bands``: a band updated just ahead of the scan, band 0 across the frame wrap,
       a mark set at the band's read
   * - R3
     - An early SRAM clock branch used up the 80 ps core skew and did not hold at FF, where
       the offset shrinks while the macro hold stays 50 ps.
     - serious
     - Skew measured over every core sink, SRAM clock pins included. SRAM advance at most
       30 ps, register spread at most 50 ps, the remaining macro-input hold repaired.
     - Own skew script at SS and FF in both functional modes, and hold at FF in
       ``signoff run`` (after clock tree synthesis)
   * - R4
     - The core insertion of 350 ps could not be met: the mux is a clock gate, an OR2 and a
       test select, and with R0 in both rows the north SRAM clock pins sat 400 um from a
       south-edge root.
     - serious
     - SLVT mux and clock cells, the mux in the spine at channel 2, rows oriented with
       clock pins 100 um from the spine, core-clocked west cells near mid-height.
     - Own insertion script in both functional modes at SS (after clock tree synthesis)
   * - R5
     - ``clk_cfg`` insertion of 420 ps failed with the divider as a leaf of the core tree
       (517 ps).
     - serious
     - Divider beside the mux, fed from the mux output, with its own tree.
     - Own insertion script to ``clk_cfg`` flip-flops, core-to-cfg hold at FF in
       ``signoff run``
   * - R6
     - A core reset alone silently moved the host's table window while the host was
       halfway through a copy.
     - serious
     - A core reset resets the selects and marks and sets a sticky core-reset flag that can
       raise ``cfg_irq``. The host rewrites the table.
     - ``test=resets``: core reset in mid-traffic with the host mid-table-write
   * - R7
     - The pipeline table left out the SRAM address capture cycle, so RTL built from it
       would have its side pipelines one cycle early.
     - minor
     - Stage added. The latency is fixed at 12 cycles.
     - Bench assertion of the exact latency from ``pix_hsync`` to the first ``pix_de`` in
       every run, in both modes
   * - R8
     - An increment entry needed 80 bits, and a 32-bit write to half an entry would
       overwrite the other half, since the macro has no write mask.
     - minor
     - Field map across two entries, and a 64-bit staging register written to the macro
       with the upper half.
     - ``test=bands``: writes in both orders of halves, read back and used
   * - R9
     - Accumulators with 11 fraction bits drifted 0.62 pixel over a line, and at a step of
       2.0 a 24-bit value wrapped.
     - minor
     - Centre-relative 12.12 format, no wrap, an overflow marks the rest of the line
       outside, supported step 0.75 to 1.25.
     - Model unit tests; ``test=func90`` (step 0.75) and ``test=vectors`` (step 1.25, start
       points beyond the range)
   * - R10
     - With the south row in R0 and MY, each south channel carried 512 ``rd_out`` wires up
       and 512 ``wd_in`` wires down past each other.
     - minor
     - South row in R180 and MX, so every ``rd_out`` faces the spine.
     - Floorplan check in CI (macro orientation), congestion map at global route
   * - R11
     - After a core reset at line 2,594, row 0 had only one of its two lines.
     - minor
     - The scan restarts at line 2,592.
     - ``test=resets``: traffic from the first line after a core reset, no race flag
   * - R12
     - The write-slot dwell was understated (9/s instead of 16/s), and the budget table left
       out the flip-flop clock to output.
     - minor
     - Figures corrected, no change of structure.
     - ``test=func90``: sustained 90 Hz with no FIFO overflow; placed timing of these
       paths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A partly refused update still marked the band ready. With band 5 marked, the two
       halves of entry 10 were refused, the band's read cleared the mark, and the two halves
       of entry 11 were accepted and marked the band with an old u0, v0 and du/dx and new
       increments.
     - serious
     - An update is four writes in a fixed order, tracked per update. Only the next step of
       the update in progress is accepted, and only the fourth write marks the band.
     - ``test=bands``: out-of-order and partly refused updates never mark a band
   * - S2
     - A core reset during a table write could hang the AXI port: the slave waited for a
       completion that the core side had cleared.
     - serious
     - A core reset ends every accepted and unfinished table access with SLVERR, generated
       in the host domain. While the core is in reset, table accesses get SLVERR at once.
     - ``test=resets``: core reset with a table write in flight
   * - S3
     - A band that was already marked could not take a newer pose: every write to it was
       refused until its next read.
     - serious
     - The first write of an update withdraws the band's mark and is accepted.
     - ``test=bands``: a marked band takes a newer pose before its read
   * - S4
     - With two fetch words per cycle, a footprint whose source row changes between two
       output pixels needs two words of one row in one cycle, and the first pixel of a line
       finds nothing in the look-back register.
     - serious
     - Only the four-port crossbar is built.
     - All bench runs use warps with row changes within a line (``test=workload``)

A third case of the second review held that the panel output budget of 516 ps leaves out
the clock insertion delay. It does not hold for this block: the port budgets count from the
mean arrival of the core clock at the block's registers, so the insertion delay is outside
them. After the clock tree of run r03 the panel registers take their clock 660 ps after
``clk_a`` at its port, and the ``pix_*`` outputs still meet the 440 ps budget in func120 at SS
with 244.6 ps to spare (hold 154.3 ps), with placement parasitics. Routed timing is still to
show it.

Clock structure review
----------------------

The clock structure and its budget (specification, section Clock structure) were reviewed before
they were built, against the requirements, the plan, the constraints and the segment delays of run
r15's routed database, by a reader who had no part in them. The reader estimated the proposed
structure in OpenSTA with the kit's Liberty and layer RC, without placement. Each row gives the
case, the fix that was built and the figure that the tree database of run r16 gives (placement
parasitics, clock wires on M5).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Figure
   * - C1
     - The latency budget of 295 ps took its stage delays from other loads. Trunk nets of 180 to
       190 um cost 35 to 41 ps a stage, and the estimate put the latest register at 368 to 380 ps
       against 350 ps.
     - serious
     - Pin buffers left out, the east region split into two taps, one branch level under each
       core tap. Not enough: the half-taps that the slew limit needs add a level.
     - 439.5 ps at SS (r15: 772.7 ps); still open
   * - C2
     - The named gate and level buffer fail the 60 ps clock slew limit at TT with 32 registers
       over 40 um: 160 ps behind ``ICGx2``, 84 ps behind ``BUFx4f``.
     - serious
     - Every gate an ``ICGx8DC``, every level buffer a ``BUFx12f``.
     - No gate or level-buffer net over 60 ps at TT; 146 clock pins over, worst 111.3 ps, on
       half-tap and trunk nets (r15's tree database: 1,008)
   * - C3
     - The macros' lead was not designed and came out at 4 ps ahead to 7 ps behind, so each of
       the 4,256 bank inputs would need 33 ps of hold delay at FF.
     - serious
     - Macro gates on branches of their own, at most two gates each.
     - Banks about 8 ps ahead of their tap's registers; 3,394 hold cells at FF; open
   * - C4
     - ``cfg_clk_out`` had no source in the structure. Forwarded from the divider's select, it
       would lead the cfg registers by about 76 ps at FF, and all 73 host inputs would miss hold.
     - serious
     - The port's buffer gets a level buffer of its own on a cfg branch, one level below the
       cfg tap like the cfg gates.
     - Host port hold judged by sign-off
   * - C5
     - The divider was understated (45 ps flop, 25 ps select) and the section gave two cfg
       totals.
     - minor
     - Budget replaced by the built figures.
     - cfg insertion 423.0 ps at SS (limit 420); open
   * - C6
     - The skew rows summed to 65 ps while the plan gives the registers 50 ps so that macros can
       lead by 30 ps, and OCV on unshared branches was not counted.
     - minor
     - Skew stated as measured, macros' lead stated as built; OCV is in sign-off's timing.
     - 78.3 ps at SS, 66.8 ps at FF
   * - C7
     - The 33 panel registers have no gate, exceed the cluster size and were not bounded to the
       port window.
     - minor
     - Clustered behind level buffers like other ungated registers.
     - Port skew judged by sign-off
   * - C8
     - A trim buffer after a tap driver costs 56 to 60 ps, not 15 ps.
     - minor
     - Trim buffers go in front of the tap driver.
     - 14.5 to 20.4 ps a buffer
   * - C9
     - Core-to-cfg hold concerns about 200 bits, not a few.
     - minor
     - Repaired at FF with the rest.
     - Hold at SS +35.0 ps on the tree database after repair
   * - C10
     - In shift mode the cfg clock bypasses the divider's flop and runs 35 to 45 ps ahead of the
       core. The shift hold repair must cover macro inputs and synchronizer first stages, not
       only scan inputs, and the ``scan_clk`` run to the link select was not budgeted.
     - minor
     - Two repeaters on the ``scan_clk`` run. Hold is not yet repaired in shift constraints.
     - Open
   * - C11
     - The divider's flop hangs on the root, about 265 ps before the core registers, and must be
       left out of the skew and insertion checks; one sentence placed both select inputs on the
       root net.
     - minor
     - The own clock check already leaves the divider's flop out; sentence corrected.
     -
   * - C12
     - The trunk was "placed by the flow", and the tree builder had to be kept to the taps with
       its balancing off (in r15 it balanced the divider's test input through 51 delay buffers).
     - minor
     - The script places every trunk, tap and branch cell, and the tree builder is not used.
     -

The reader found sound: both sources share every cell after the OR2 (func90 differs by about
5 ps); core-to-cfg setup keeps about 700 ps; the link crossing ignores latency; no chain crosses a
domain; the trunk positions lie clear of the bank rows; cloned gates keep ``scan_en`` on their test
enable and sign-off's equivalence proves them as enables; a cloned gate's enable keeps about 750 ps.

Trunk review
------------

The revised clock section (the trunk routed first on M6 and M7, the tap trim behind the tap, the
branch trim held at FF, and the latency budget) was reviewed after run r35's tree trials and while
run r36 was building it, against the requirements, the plan, the constraints, the flow's scripts
and records r34 and r35, by a reader who had no part in it. The reader checked some claims with
short OpenSTA sessions on r35's third tree database. Each row gives the case, the fix and the run
whose figures show it. A fix marked "not built" is listed for the next run; runs r36 and r37 were
built without it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Figure
   * - T1
     - Nothing holds the trunk's wires after the tree step: the detailed router may rip up any
       net in a violation's window, and the ECO's patch route moved ``clk_cfg_root_net`` in run
       r29 (21.7 to 17.2 fF, 9 ps at FF). Only the tree step checks that each trunk net has a wire.
     - serious
     - A check after routing and after the ECO that each trunk net keeps its wire (layer lengths
       or capacitance against the tree step's SPEF). Not built.
     - Run r37: the trunk routed again at global routing on the final placement, its guides
       put back; detailed routing, the ECO's reroute and touch-up route end with 0 violations
       and the trunk on M6 and M7. The check is not built
   * - T2
     - The trunk's SPEF is extracted with no neighbours routed (about 0.10 fF/um against 0.176
       fF/um for routed M6), so coupling after routing adds to the taps unevenly. With the trunk's
       capacitance raised by half, the east taps come 20.9 ps later at SS and channel 2 8.7 ps.
     - serious
     - Trim against a capacitance factor taken from the routed SPEF, or trim the taps again in
       the ECO on the routed SPEF (the copies sit behind the taps, off the trunk). Not built.
     - Run r37: the routed trunk's capacitance is 8 to 58% above the tree step's SPEF (the centre driver's net 44.6 against 28.3 fF)
   * - T3
     - The hold repair after the tree estimates every clock net on M5 and does not read the
       trunk's SPEF, so it sees the east taps 39 ps later against channel 2 than the tree gives
       (channel 2 215.6 against 194.2 ps, east 300.0 against 239.2 ps at SS).
     - serious
     - Each hold session reads the trunk's SPEF after its estimate.
     - Built in run r37: 3,023 hold cells after the tree (r36: 3,084)
   * - T4
     - The specification's skew definition read "late at SS, early at FF", under which run
       r34's FF figure would read 67.2 ps (early) instead of 81.1 ps (late) and pass.
     - serious
     - Definition corrected: late and early spreads at SS and FF, all within 80 ps, as the own
       check measures them.
     - Run r37: 62.3 / 50.5 ps late / early at SS, 61.7 / 50.7 ps at FF
   * - T5
     - The banks' lead is aimed against the latest register branch (15 ps at SS, 10 ps at FF),
       not against the registers that drive the bank, and after routing the die-edge macro
       branches ride the longest half-tap nets.
     - serious
     - Aim each macro branch against its own channel's registers at FF. Not built.
     - Run r37 at FF: the banks' median late arrival 6.1 ps ahead of the registers' median
       (252.9 against 259.0 ps), the banks spread over 235.5 to 274.4 ps
   * - T6
     - The budget's text understated the core miss (every segment over its share, 49.6 ps in
       all), counted five cells to the divider's select instead of six, and gave the east tap's
       run as 50 um instead of about 100 um.
     - minor
     - Text and table corrected.
     - Specification, section Clock structure, Latency
   * - T7
     - The specification dismissed a wider trunk: 0.16 um is a legal width on M6 and M7, and a
       model with a fifth of the resistance gained 16 ps on the east taps.
     - minor
     - Built as run r35's fourth trial: OpenRCX gives a 0.16 um wire the same resistance as a
       0.032 um one, so it gained 1.5 ps. Minimum width kept, reason written.
     - Record r35, t4: 363.1 against 364.6 ps
   * - T8
     - The tap trim leaves four of six taps alone (their latest sink, macro pins included, lies
       within 24 ps of the block's latest), so the taps stay up to 26 ps apart, and it has no FF
       rule.
     - minor
     - Stated as built; the branch trim takes up what the taps leave, with its FF rule.
     - Runs r35 to r37: one tap trimmed (channel 2); routed core skew 62.3 ps at SS
   * - T9
     - The east level-A driver sits east of channel 3's tap, so two parallel M6 trunk wires cross
       x 384 to 412 um, where run r34's global route overflowed (13 of 25 units on M6).
     - minor
     - Move that driver to channel 3's tap or feed the tap from the centre net. Not built.
     - Run r37: 14 track units over, 11 of them in that strip, none on a trunk net (r36: 23 and 20)
   * - T10
     - Half-tap groups have no span bound (``channel0_south`` spans 170 um with the die-edge
       macro branch), which routed on M2 to M4 come slower than the M5 estimate.
     - minor
     - Bound the span of a half-tap group. Built: at most 100 um (x plus y) a group.
     - Run r44, with the core taps' and half-taps' nets routed on M6 and M7 as well: core
       insertion 384.7 ps and core skew 55.4 ps at SS on the final database (r42, unbounded:
       409.8 and 72.9 ps)
   * - T11
     - Cells are placed and legalized next to the trunk after it is routed (trim copies, repairs,
       hold cells, the ECO), and its nets are excluded from slew repair.
     - minor
     - Sign-off's DRC and clock slew judge it.
     - Run r37: sign-off's drc and clocks (clock slew) pass; its grid and ir checks fail on
       the 18 trunk buffers, left off the supply nets because ``global_connect`` skips a cell
       not to be touched (fixed in commit 7621f0e). Run r44: drc, clocks, grid and ir pass
   * - T12
     - The branch trim's steps (15 ps at SS, 10 ps at FF) are not measured: a ``BUFx4f`` into a
       ``BUFx16f`` takes 17.2 ps at SS and 10.2 ps at FF, so up to 20 ps of overshoot at eight.
     - minor
     - Not built; the trim's passes read the result.
     - Record r35: the latest branch mean does not move between passes
