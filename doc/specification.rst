Specification
=============

The late-stage reprojection store re-warps each row of one eye's image with the newest head
pose just before the panel scans it. It sits between the application SoC's link receiver and
one 2,560 x 2,560 micro-OLED panel of a headset display co-processor. Pixel pairs arrive on
the west edge, are packed into 256-bit store words and written into a ring of 12 rows held in
16 SRAM banks. The block's own scan counters walk the panel raster. For every output pixel
the coordinate unit gives a source point, the fetch crossbar reads the four store words
around it, and the bilinear sampler sends one pixel per core cycle to the panel transmitter
on the east edge. The host programs per-band affine coefficients over AXI4-Lite on the south
edge.

The block is implemented flat on ASAP7 and closed at the SS corner (0.63 V, 100 C) with 5%
OCV, with hold also checked at FF. Its level, top module and sign-off configuration are all
named ``lsr``. What is seen at the ports and registers is given in the interface document
(``doc/interface.rst``), which is the reference for verification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 40

   * - Unit
     - Module
     - Clock
     - Function
   * - Link FIFO
     - ``lsr_link_fifo``
     - link, core
     - Link input register, 64 entries of 62 bits in flip-flops with one clock gate per
       entry, Gray pointers through ``lsr_sync``
   * - Input packer
     - ``lsr_packer``
     - core
     - Four pairs into one word with row tag and parity, row and word counters from the
       link flags
   * - Store column (4)
     - ``lsr_store_column``
     - core
     - Four banks, two write slots, the column's bank arbiter and its stage of the crossbar
   * - SRAM wrappers
     - ``lsr_sram_256x256``, ``lsr_sram_128x64``
     - core
     - The only places that instantiate ``fakeram7_256x256`` and ``fakeram7_128x64``
   * - Scan counters
     - ``lsr_scan_timing``
     - core
     - 3,250 cycles per line, 2,600 lines per frame, syncs, data enable, line jump
   * - Coefficient table
     - ``lsr_coef_table``
     - core
     - Two 128x64 macros, per-band select and ready mark, update tracker, host access
   * - Coordinate unit
     - ``lsr_coord``
     - core
     - Band restart, line and pixel accumulators, footprint, fetch requests
   * - Race guard
     - ``lsr_race_guard``
     - core
     - East register, tag and parity check of every fetched word, race row
   * - Sampler
     - ``lsr_sampler``
     - core
     - Pixel select, 2x2 bilinear interpolation, black substitution, output registers
   * - Host interface
     - ``lsr_axi_slave``, ``lsr_regs``
     - cfg
     - AXI4-Lite slave, registers, interrupt, handshake to the core domain
   * - Clocking
     - ``lsr_clock_mux``, ``lsr_clock_divider``, ``lsr_clock_gate``, ``lsr_reset_sync``,
       ``lsr_sync``
     -
     - Glitch-free mux with test select, divide-by-2, clock gate, reset and data
       synchronizers

The fetch crossbar has four ports: row y0 word w, row y0 word w + 1, row y0 + 1 word w and
row y0 + 1 word w + 1. Each port can select any of the 16 banks. The plan allowed a two-port
crossbar with a one-word look-back register per row, but it cannot serve every footprint:
with a slightly rotated warp, a pixel whose source row steps from y0 = 99 to y0 = 100 between
two neighbouring output pixels needs both words of row 101 in one cycle, and the first pixel
of a line whose source starts at a word boundary finds nothing in the look-back register.
The pipeline cannot stall within a line, so only the four-port crossbar is built.

Row store
---------

A store word holds eight pixels of one row: pixel i of the word in bits [30i + 29:30i], the
row number in [251:240] as its tag, and four parity bits in [255:252], one for each pixel
pair. Bit 252 + j is the XOR of the 60 bits of pair j, so the 61 bits have even parity. A row
of 2,560 pixels is 320 words.

Row y lives in ring slot s = y mod 12. Its parity p = y mod 2 picks the north (even) or south
(odd) bank row, the column phase q = w mod 8 of word w picks the bank, and the bank address
is (s div 2) x 40 + (w div 8), so 240 of the 256 words of each bank are used. Rows y0 and
y0 + 1 always differ in parity and words w and w + 1 always differ in phase, so the four
words of a footprint never meet in one bank.

The reader's window for scan line r is rows r - 4 to r + 5 (a reach of four rows plus the
second row of the footprint). Of the 12 slots, the two that are left over belong to the
writer. The link source therefore delivers row y during scan lines y - 7 and y - 6 and
finishes it before line y - 5 starts. After a core reset the scan starts at line 2,592, so
the host has one line to see the scan row and both of row 0's lines to send it.

A footprint word outside the image (row outside 0 to 2,559 or word outside 0 to 319) is not
fetched. Its port reads no bank, which leaves the bank free for a write, and its pixels
count as black without a check. Without this rule the identity warp would fetch word 320 at
the right edge of every line and raise the race flag.

Writes wait for reads. Each column holds two write slots, one per phase, each a 256-bit word
with its bank address and row parity. The packer broadcasts a finished word along the spine,
the slot of its phase takes it, and the slot writes it into its bank in the first cycle in
which no port reads that bank. A slot is busy only while the reader dwells on its phase.
With both w and w + 1 read, that is at most 16/s cycles for a horizontal source step s, 21
cycles at s = 0.75. Words of one phase arrive every 72 core cycles at 120 Hz and every 54 at
90 Hz (eight words of four pairs at 450 MHz), so the writer is never slaved to the reader.

Coordinates
-----------

Source points are 24-bit two's complement values relative to the image centre (1280, 1280),
with 12 integer and 12 fraction bits, a range of +/-2,048 pixels. Increments are 20-bit with
12 fraction bits. The worst drift over a line is 2,559 half-LSBs, 0.31 pixel, and the model
reproduces it exactly. The supported horizontal step is 0.75 to 1.25 source pixels per
output pixel.

Per line the coordinate unit adds (du/dy, dv/dy) to the line start point, and per pixel it
adds (du/dx, dv/dx), each in one cycle. The accumulators never wrap. A sum that leaves the
range marks the pixel outside the image for the rest of the line (or, for a line start sum,
for the rest of the band). The integer row is clamped to the reach around the scan line. The
bilinear weights are the six most significant fraction bits. The arithmetic is given bit for
bit in the interface document.

Each frame has 64 bands of 40 active lines, and each band has two 64-bit table entries. The
table is double-buffered per band in two ``fakeram7_128x64`` macros, so that each band can
carry the newest pose up to its own first line. A band reads its entries in the horizontal
blanking before its first line, and flips to the new copy there if the host has marked it
ready. The host writes a band as an update of four 32-bit writes, and only a complete update
marks the band. The first write of an update withdraws the band's mark, so a band that is
marked can still take a newer pose. The coordinate unit's reads win the macros, and host
accesses wait for a free cycle.

Pipeline
--------

The fetch for a line's first pixel begins in the cycle in which the horizontal counter wraps.
No part of a line runs ahead of its line start, because the reader's window moves there.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Work
     - Place
   * - 0
     - Horizontal counter wraps, pixel accumulators load or step
     - east
   * - 1
     - Integer and fraction split, in-image bits, reach clamp
     - east
   * - 2
     - Ring slot, bank ids and addresses, request registered
     - east
   * - 3
     - Request registered in each column as a one-hot bank hit per port
     - columns
   * - 4
     - Per-bank select and address into the banks of columns 0 and 1, which capture it;
       columns 2 and 3 register theirs
     - columns
   * - 5
     - Columns 0 and 1 read, chain to the register after column 1; columns 2 and 3 capture
     - columns
   * - 6
     - Columns 2 and 3 read, chain to the east register
     - columns, east
   * - 7
     - Tag and parity check, four pixels selected
     - east
   * - 8, 9
     - Horizontal interpolation, as carry-save rows and then one add
     - east
   * - 10, 11
     - Vertical interpolation, the same way, with the rounding constant folded in
     - east
   * - 12
     - Black substitution, output register
     - east

The first pixel reaches the east pins 13 cycles after its line start, and 12 cycles after
``pix_hsync`` rises there. The limit is 13 cycles, identical in both modes, so no stage is
left spare. Stage 2 was split from stage 1 and each interpolation takes two stages, because
the 986 ps cycle at SS holds no more. The side pipelines (lane offset, weights, expected rows,
fetched and outside bits, syncs) are delayed to meet the words at stage 7. The pipeline never
stalls within a line.

The crossbar is an AND-OR chain. In each column every bank's output is gated by a one-hot
select per port and ORed into the port's 256-bit partial word coming from the west. 1,024
wires cross each column boundary. The chain is registered after column 1 and at the east
register, and the banks of columns 2 and 3 are read one cycle later so that both halves meet
there.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk_a``
     - Port, display PLL A
     - 0.986 ns
     - Core in func120, its own mux synchronizer
   * - ``clk_b``
     - Port, display PLL B
     - 1.314 ns
     - Core in func90, its own mux synchronizer
   * - core clock
     - Mux output
     - that of ``clk_a``, ``clk_b`` or ``scan_clk``
     - Core registers, SRAMs
   * - ``clk_cfg``
     - Divide-by-2 of the core clock
     - twice the core
     - AXI slave, registers
   * - ``cfg_clk_out``
     - ``clk_cfg`` forwarded to the south edge
     - twice the core
     - The AXI master outside
   * - ``clk_link``
     - Port, link receiver
     - 2.222 ns
     - Link input register, FIFO write side
   * - ``scan_clk``
     - Port
     - 10 ns
     - Every register in shift

``lsr_clock_mux`` is the glitch-free mux. ``clk_sel`` is synchronized in each source domain,
and each source passes a clock gate, so the output carries only whole half periods. Then
``test_mode`` selects ``scan_clk`` for the core, the link and (with the divider bypassed) the
cfg domain. ASAP7 has no clock mux cell, so the path is a clock gate, an OR2 and the test
select, about 110 ps at SS in SLVT cells. The mux sits in the spine at channel 2, fed by the
clock pins at channel 2's mouth on the south edge. The divider sits beside it, fed from the
mux output rather than from a leaf of the core tree, and drives a tree of its own to the cfg
logic.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Mode
     - Case analysis
     - Clocks timed
   * - func120
     - ``test_mode`` 0, ``scan_en`` 0, ``clk_b`` blocked at the mux
     - ``clk_a``, ``clk_cfg``, ``cfg_clk_out``, ``clk_link``
   * - func90
     - ``test_mode`` 0, ``scan_en`` 0, ``clk_a`` blocked at the mux
     - ``clk_b``, ``clk_cfg``, ``cfg_clk_out``, ``clk_link``
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk``

The link crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 0.986 ns with
``set_false_path -hold``. Core and cfg are synchronous and are timed as such.

Resets are active low and asynchronous at the pins and are synchronized per domain by
``lsr_reset_sync``. A core or link reset also resets both sides of the link FIFO and the
packer, through synchronizers of the combined reset in each of the two domains. The clock
mux and the divider are reset only when ``rst_core_n`` and ``rst_cfg_n`` are both low, so
that a reset of one domain alone never stops the clock of the other. The effect of each
reset alone is given in the interface document.

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Path
     - Limit
     - Budget at SS
   * - Core insertion through the mux
     - 350 ps
     - 40 ps pin to mux, 110 ps mux, 170 ps tree: 320 ps
   * - ``clk_cfg`` insertion
     - 420 ps
     - 150 ps to the mux output, 95 ps divider and test select, 130 ps cfg tree: 375 ps
   * - Core skew over every core sink, SRAM clock pins included
     - 80 ps
     - SRAM clock pins up to 30 ps ahead, register spread 50 ps
   * - Core to cfg hold
     - 8 ps uncertainty
     - cfg sinks 50 to 80 ps after core sinks, repaired on the core-to-cfg bits

With ``SDFHx1`` at 47 ps clock to output at FF, the macros' 50 ps hold (55 ps derated, plus
8 ps uncertainty) still needs a few picoseconds on many of the 4,256 macro inputs. That
repair is expected and counted in the cell budget.

Path budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget in a 986 ps cycle
   * - Bank read to the register after column 1
     - 240 ps clock to output (SRAM view plus 10% derate), 40 ps local gate, about 150 um of
       chain, 30 ps uncertainty: about 460 ps
   * - Bank read in column 2 to the east register
     - about 250 um of buffered chain at about 0.4 ps/um: 650 to 750 ps
   * - Request register to SRAM address
     - 112 ps clock to output, per-bank select, 55 ps setup: about 250 ps
   * - Source accumulator
     - 112 ps clock to output, a 24-bit add and load mux: about 600 ps
   * - Output register to ``pix_*``
     - 986 - 440 - 30 = 516 ps, counted from the mean clock arrival at the block's registers

The panel output budget is counted from the mean arrival of the core clock at the block's
registers, as the port constraints state (``at_mean_arrival``). The insertion delay is
therefore not part of it, and the output registers must sit within 30 ps of that mean
arrival, which the core skew limit already asks of every sink.

The SRAM views are typical-only, so their timing takes a 10% derate and figures that rest on
them are estimates.

Floorplan
---------

The outline is about 500 x 200 um (2.5:1, long side west to east). The macros take
16 x 33.25 x 84 = 44,688 um2 and 2 x 16.72 x 21.6 = 722 um2, together 45,410 um2. With the
planned 7,500 um2 of cells, 52% utilization at the start gives a core of about
101,800 um2, or 504 x 202 um. The outline is fixed at RTL freeze from the measured synthesis
area.

At RTL freeze the synthesized netlist holds 7,079 um2 of standard cells by their LEF
outlines, so cells and macros take 52,489 um2. At 52% utilization the core is 100,940 um2,
which at 2.5:1 and on the row and site grid is 502.36 x 200.88 um. With the 1.08 um margin
the die is 504.52 x 203.04 um, long side west to east. ``flow/floorplan.py`` derives these
figures from the synthesized database at every run (run r05). Before the store columns' OR
trees were kept apart (README, section RTL freeze) the cells took 6,917 um2 and the core was
501.55 x 200.61 um (run r03). With the AXI responses held low in reset the cells take 7,077 um2
and the outline is unchanged (synthesis of commit 5867cf1).

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West
     - 0 to 44
     - full height
     - Link input register, FIFO, packer
   * - Column k (0 to 3)
     - 44 + 94.5k, width 90.5
     - full height
     - Banks of phase 2k left of a 24 um channel, phase 2k + 1 right of it; even-row banks
       at the north edge (MY left, R0 right), odd-row banks at the south edge (R180 left,
       MX right)
   * - Spine
     - west to east
     - 84 to 116
     - Write-word broadcast, request broadcast, crossbar chain
   * - East
     - 422 to 500
     - full height
     - East register, race guard, sampler, coordinate unit, scan counters, table macros;
       AXI slave and registers at its south end

Macro pins face the channels, where the column's slots, arbiter and crossbar stage are
placed. The orientations put every bank's ``rd_out`` next to the spine and its clock and
address pins at the die's north or south edge, so the read path is short and the clock pins
of both rows are 100 um from the spine. The gaps between back-to-back macros are 4 um and
hold no cells. Wide buses cross the macros on M5 to M7.

``link_data`` pins sit mid-height on the west edge and ``pix_*`` on the east edge at the
spine. On the south edge, ``clk_link`` and ``rst_link_n`` are at the west region, the other
clock pins at channel 2's mouth (below the centre of the core clock's sinks), the host pins
at the east region, and the scan pins beside their chains. The north edge has no pins.
Core-clocked cells of the west region stay near mid-height, within about 300 um of the mux.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps in the core and over the macros (which carry
their supply on M4), and M8 and M9 straps that are the block's supply pins. Signals and
clocks stay on M1 to M7.

The static IR drop limit is 3% of the 0.63 V supply, 18.9 mV on each rail, at the workload's
power with each 256x256 macro taken at 4.5 mW and each 128x64 macro at 1.5 mW (75 mW of
macros in all). The limit is this block's share, measured from its own M9 pins. The drop of
the chip grid above the pins adds to it and is the integrator's to budget.

Scan and clock gating
---------------------

Every functional register is a mux-scan flip-flop (``SDFHx1``, inverting output), swapped in
after floorplan and stitched by location after global placement. There are 16 chains, each
inside one clock domain (link, core, cfg), so none needs a lockup latch, and no chain ends
on a synchronizer's first stage. Reset synchronizers, data synchronizers and the clock mux's
and divider's own flip-flops are not on chains. Functional registers use synchronous resets,
since no scan flip-flop has an asynchronous one.

Clock gates are ``lsr_clock_gate`` (``ICGx1``) with their test enable on ``scan_en``: one per
FIFO entry, per write slot, per bank and table macro, per crossbar and sampler pipeline stage,
and per register group.
