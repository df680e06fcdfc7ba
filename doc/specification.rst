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

The block is implemented flat on ASAP7 and timed at SS (0.63 V, 100 C), TT and FF, with 5% OCV
on cells and wires and 10% on the SRAM macros. Setup binds at SS and hold at FF. Its level,
top module and sign-off configuration are all named ``lsr``. What is seen at the ports and
registers is given in the interface document, which is the reference for verification, and
what the chip needs from the block in the integration document.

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

A row that meets its deadline can still have its last word on the way when line y - 5 starts,
because the last pair passes the link input register, the FIFO with its pointer synchronizer
and the packer before it reaches a write slot, and the reader fetches the first words of a line
within a few cycles of its start. Word 319 has phase 7, so a read of the phase-7 banks takes the
newest word for its address: the packer's output if it holds a phase-7 word for that address,
else the phase-7 slot's word, else the bank's. The compare uses the read's registered address,
and the choice sits between the bank and the crossbar. Every earlier word of a row ends at least
four pairs (8.9 ns) earlier, and without the rule rows raced only when their last pair came
5.43 ns or less before the line start at 120 Hz (5.75 ns at 90 Hz), so those words are in their
banks in time. With the rule, the bench's deadline run reads every row whole at 120 Hz when its
last pair is sampled up to 1.05 ns after line y - 5 starts, and sees a race at 1.09 ns
(``+deadline_lead_ps`` of -1050 and -1100).

Coordinates
-----------

Source points are 24-bit two's complement values relative to the image centre (1280, 1280),
with 12 integer and 12 fraction bits, a range of +/-2,048 pixels. Increments are 20-bit with
12 fraction bits. The worst drift over a line is 2,559 half-LSBs, 0.31 pixel, and the model
reproduces it exactly. The supported horizontal step is 0.75 to 1.25 source pixels per
output pixel in magnitude, in either direction.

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

Clock structure
~~~~~~~~~~~~~~~

Every clock is distributed by a structure that the flow builds from the floorplan before the tree
step's legalization (``flow/clock_structure.tcl``). The tree builder is not used. The core clock
leaves the mux at the clock pins on the south edge, rises to the spine, and is spread along it by an
H-shaped trunk to six taps. Below each tap, every register sits exactly one half-tap, one branch and
one gate (or level buffer) down, so that sinks are balanced by construction rather than by padding.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Cells and placement
     - Rule
   * - Mux
     - A ``BUFx12f`` at each of the ``clk_a`` and ``clk_b`` pins, then the mux's gates, its OR2
       and its test select beside the clock pins at channel 2's mouth.
     - The select drives only the root, the divider's flop and the divider's test input
   * - Root and riser
     - ``BUFx24`` beside the select, driving about 100 um straight up to the centre driver
       (``BUFx24``) on the spine above the pins.
     -
   * - Level A
     - Three ``BUFx16f``: west between channels 0 and 1, middle at the centre, east between
       channel 3 and the east region.
     - About 140 um each way from the centre
   * - Taps
     - Six ``BUFx16f``: one in each column channel on the spine (channel 0 also takes the west
       region's few core sinks), and two in the east region at a quarter of the height above and
       below the spine.
     - A sink joins its nearest tap
   * - Half-taps
     - ``BUFx16f`` for the branches north of a tap and for those south of it, halfway to their
       centre; a half with more than eight loads, or with loads more than 100 um apart (x plus
       y), is halved along its longer side until every group has at most eight loads within
       100 um, each group with a half-tap of its own.
     - No tap net runs the height of a channel, no half-tap drives more than eight branches
   * - Branches
     - ``BUFx16f`` at the centre of at most 12 gate-level inputs within 50 um (half perimeter).
       Macro gates have branches of their own, at most two gates within 40 um.
     - Up to 48 branches a core tap, so that every core sink is one branch below a half-tap
   * - Gate level
     - Every clock gate is an ``ICGx5``. A gate whose registers lie apart is cloned once per
       cluster of at most 24 registers within 35 um, each copy with the gate's enable and test
       enable, at its cluster's centre. Registers without a gate get a ``BUFx12f`` level buffer per
       cluster, and so does the forwarded clock's port buffer. A macro's gate sits at its clock pin.
     - Every sink one gate or level buffer below its branch
   * - Trim
     - A copy of the tap behind a tap's driver, one at a time, until the tap's mean register
       arrival is within 12 ps of the latest tap's (SS, ``flow/clock_trim.tcl``). A tap whose
       latest sink lies within 24 ps of the block's latest sink is not trimmed. Then ``BUFx4f``
       in front of each leaf branch, as many as its lead over the latest branch takes at 15 ps
       each at SS and at 10 ps each at FF, whichever is fewer (at most eight, three passes); a
       macro branch is aimed 15 ps ahead of the latest branch.
     - The only padding. The latest path carries none

The trunk is routed before any other net (``flow/trunk_route.tcl``): the root and riser, level A,
the taps' inputs, the cfg root and repeater, the link root and both ``scan_clk`` repeaters. These
nets take M6 and M7 for their runs, with the ``clk_trunk`` rule of single width (0.032 um) and
double spacing (0.064 um). The kit's width table for M6 and M7 allows 0.032, 0.16, 0.288 um and
wider, nothing between, and a 0.16 um trunk (run r35's fourth trial, five tracks a wire) gained
1.5 ps: the extraction (OpenRCX with the platform's rules, as sign-off extracts) gives it the same
resistance as a 0.032 um wire (3,787 against 3,747 ohm on the centre driver's net) and more
capacitance, so the trunk keeps the minimum width.

Double spacing is what the trunk gains from the rule: most of a minimum-spaced wire's capacitance
is coupling to its neighbours. The wire probe (``make wire-probe``: each case routed by the flow's
routers between two neighbours at the rule's spacing, extracted with the platform's rules and
timed at SS late and FF early with 5% OCV; a ``BUFx16f`` into two ``BUFx16f`` loads, 60 ps input
slew) gives:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 26 26

   * - Layer and rule
     - R
     - C
     - 100 um: SS delay / wire / slew, FF delay
     - 200 um: SS delay / wire / slew, FF delay
   * - M6, single spacing
     - 11.85 ohm/um
     - 0.268 fF/um
     - 60.6 / 29.0 / 91.7, 39.8 ps
     - 133.1 / 102.1 / 309.8, 104.1 ps
   * - M6, double spacing
     - 11.85 ohm/um
     - 0.128 fF/um
     - 47.1 / 15.6 / 52.0, 28.0 ps
     - 81.6 / 50.4 / 153.7, 58.1 ps
   * - M7, single spacing
     - 12.53 ohm/um
     - 0.267 fF/um
     - 62.2 / 30.8 / 96.8, 41.3 ps
     - 139.3 / 108.4 / 328.7, 109.5 ps
   * - M7, double spacing
     - 12.53 ohm/um
     - 0.124 fF/um
     - 47.6 / 16.4 / 54.0, 28.6 ps
     - 83.7 / 52.8 / 160.8, 60.0 ps

Double width with double spacing extracts the same as single width (within 0.2 ps), and a
``BUFx24`` driver is 5 to 6 ps slower than a ``BUFx16f`` into two loads at these lengths, since the
wire dominates. At single spacing a 100 um run already leaves 92 ps of slew at its loads at SS,
at double spacing 52 ps. The platform's estimate (0.176 fF/um on M6) lies between the two rules.

The routers see the trunk alone, every other net being held back, so it takes straight runs on
tracks that no signal net has claimed. This happens twice. The tree step routes the trunk once its
cells are placed, extracts it, and the trim and the step's clock check read that SPEF over the
placement estimate; the hold repair after the tree reads it too. The step then removes the wires,
because the trim copies, repairs and hold cells placed beside the trunk's cells take away the pin
access of wires routed before them (run r36). Global routing routes the trunk again on the final
placement, first, and gives it back its own guides after the main route, so that the detailed
router keeps its wires. At global routing the core taps' nets go with it: each tap's net to its
trim buffer or half-taps and each half-tap's net to its branches take M6 and M7 with the same
rule, so that they neither crowd into the channels' lower layers nor detour round a crowded
crossing (run r43: a half-tap net of 94.5 um took 43.1 ps routed with the other nets, 59 ps more
than the tree step's estimate for its sinks). The tree step's trim still estimates them on M5. The trunk's cells are fixed from the tree step on, its nets and buffers
are excluded from every repair, and the timing ECO's reroute keeps its wires as it keeps every
clock wire.

The cfg clock starts at the root net: the divider's flop and its test select sit beside the mux's
select, and both the flop's clock and the select's test input hang on the mux output, so
``scan_clk`` reaches the cfg registers in shift mode through the same root as the functional clock. A ``BUFx24`` root beside the divider's select, a repeater
halfway and a tap at the centre of the cfg sinks in the east region lead to branches and gates as
in the core. The link select sits at the ``clk_link`` pin in the west region; ``scan_clk`` reaches
it through two repeaters along the south edge. The link tap drives branches of branches, at most
eight at its own net, since its 818 gate-level inputs (the 64 entry gates, cloned) spread over 180 um.

Latency
^^^^^^^

The budget below splits the insertion limits over the levels of the structure. Each segment is
the late arrival at SS, derated by 5%, from the output of the level before it to the output of its
own cell, along the latest sink's path. The measured columns come from run r35's tree database
(run r34's placement, the trunk routed and extracted, the other nets on placement parasitics) and
from the final databases of runs r37 and r44 with their SPEF; the budget's routing row is what the
routed block adds to the tree database's figures in r37.

.. list-table::
   :header-rows: 1
   :widths: 32 7 11 13 13 12 12

   * - Segment, through the mux
     - Cells
     - Budget
     - r35 tree, SS
     - r37 routed, SS
     - r35 tree, FF
     - r44 routed, SS
   * - Pin buffer, mux gate, OR2, select and root
     - 5
     - 100 ps
     - 114.6 ps
     - 115.3 ps
     - 69.0 ps
     - 114.0 ps
   * - Riser to the centre driver (100 um, M7)
     - 1
     - 35 ps
     - 39.9 ps
     - 48.7 ps
     - 29.0 ps
     - 45.8 ps
   * - Level A (140 um, M6)
     - 1
     - 40 ps
     - 45.0 ps
     - 58.3 ps
     - 33.6 ps
     - 60.0 ps
   * - Tap (east region: 44 um on M6, 55 um on M7)
     - 1
     - 35 ps
     - 39.7 ps
     - 41.4 ps
     - 30.5 ps
     - 31.3 ps
   * - Half-tap
     - 1
     - 25 ps
     - 26.8 ps
     - 26.0 ps
     - 17.2 ps
     - 27.9 ps
   * - Branch with its net
     - 1
     - 40 ps
     - 52.2 ps
     - 63.9 ps
     - 40.7 ps
     - 51.5 ps
   * - Gate and leaf
     - 1
     - 40 ps
     - 46.3 ps
     - 46.9 ps
     - 30.2 ps
     - 54.2 ps
   * - Routing
     - 
     - 35 ps
     - 
     - 35.9 ps above r35
     - 
     - 
   * - Latest core sink
     - 11
     - **350 ps**
     - 364.6 ps
     - **400.5 ps**
     - 250.3 ps
     - **384.7 ps**

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 15 15 14

   * - Segment, to the cfg registers
     - Cells
     - Budget
     - r35 tree, SS
     - r37 routed, SS
     - r44 routed, SS
   * - Pin to the divider's select output
     - 6
     - 180 ps
     - 178.5 ps
     - 178.7 ps
     - 177.3 ps
   * - cfg root
     - 1
     - 25 ps
     - 25.8 ps
     - 25.6 ps
     - 25.6 ps
   * - Repeater (140 um)
     - 1
     - 45 ps
     - 41.9 ps
     - 43.3 ps
     - 44.4 ps
   * - cfg tap (140 um)
     - 1
     - 45 ps
     - 45.9 ps
     - 48.4 ps
     - 48.9 ps
   * - Branch with its net
     - 1
     - 50 ps
     - 49.9 ps
     - 59.6 ps
     - 65.5 ps
   * - Gate and leaf
     - 1
     - 40 ps
     - 36.2 ps
     - 36.3 ps
     - 25.7 ps
   * - Routing
     - 
     - 35 ps
     - 
     - 13.9 ps above r35
     - 
   * - Latest cfg register
     - 11
     - **420 ps**
     - 378.2 ps
     - **392.1 ps**
     - **387.4 ps**

The cfg budget holds routed with 27.9 ps to spare, since the trunk's M6 and M7 runs halve what
the repeater and the cfg tap took on run r34's routed database (77.1 and 83.0 ps). The core budget
does not: every segment is over its share on the tree database, by 49.6 ps in all against the 315
ps of cells and trunk, and routing adds 35.9 ps, within its share but mostly on the riser and
level A (22.1 ps, the coupling that the trunk's SPEF leaves out) and the branch (11.7 ps). The
latest sink, a sampler register in the east region, comes at 400.5 ps. The largest misses lie in
the level-A run (18.3 ps), the branch (23.9 ps), the mux's cone (15.3 ps) and the riser (13.7 ps). That branch's gates lie up to 60 um from it, because the sampler's registers spread
along the east region's south half. Splitting the branches near the latest in two (record r35,
second trial) made the sink later, not earlier, since each split added a load to its half-tap.

In run r44, whose flow routes the core taps' and half-taps' nets with the trunk on M6 and M7, the
latest core sink is a chain register below channel 1's tap (the net into the tap 94.5 um) at 384.7 ps. Its
branch row holds one trim buffer (27.1 ps with its input net of 92.1 um), and its gate and leaf
take 54.2 ps. The riser and level A are as slow as in r37 (105.8 ps against 107.0 ps), and the
mux's cone is still 14 ps over its share. The latest cfg register comes at 387.4 ps, 32.6 ps
within its limit.

Two changes would gain more. With the mux at the centre of the spine, the root's run up the riser
would become the pin buffers' runs to the mux, the same 100 um of wire behind a ``BUFx12f``
instead of a ``BUFx24``, and the root buffer would go, which saves one cell (about 15 ps at SS)
and costs the weaker driver's wire delay; the mux's select and OR2 would then sit on the spine
between channel 2's banks, and ``scan_clk`` and both sources would cross the die to reach them.
Without half-taps, a tap would drive up to 48 branches over a channel's height (about 200 um of
net), which run r31's 19-load half-tap showed takes 90 to 105 ps to its branches against about
55 ps for half-tap and branch net together now. Neither was built.

Skew
^^^^

Skew is the spread of late arrivals and the spread of early arrivals, at SS and at FF, over every
core sink, the bank and table clock pins included, without the divider's flop, which hangs on the
root by design. All four must be within the limit. Both
functional modes share every cell after the OR2.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Late / early spread
     - func120 SS
     - func120 FF
     - func90 SS
     - func90 FF
   * - Run r35 tree database
     - 45.9 / 36.6 ps
     - 40.3 / 32.2 ps
     - 45.9 / 36.6 ps
     - 40.3 / 32.2 ps
   * - Run r37 final database
     - 62.3 / 50.5 ps
     - 61.7 / 50.7 ps
     - 62.3 / 50.5 ps
     - 61.7 / 50.7 ps

The limit is 80 ps. Before the branch trim, the taps' mean register arrivals lie within 26 ps of
one another (run r35: channel 2 at 276.4 ps after one tap trim, the latest tap at 302.3 ps in the
flow's constraints), and the branch trim takes up what the taps leave. The rest is the spread of wire lengths
inside a tap (half-tap and branch nets of 30 to 100 um) and of gate loads (one macro pin against
24 registers). Run r31's routed tree showed the largest part of it below the half-taps: channel 1's
north half-tap drove 19 loads over 138 um and its branches took 90 to 105 ps, against 28 to 31 ps
below the south one with four loads, so that one tap's registers came 73 to 178 ps after it. Half-taps
of at most eight loads and the branch trim answer that: on run r27's placement (record r33) the
tree database reads 35.8 ps of core skew late and 29.9 ps early at SS, 48.1 / 39.3 ps at FF (the
earlier tree: 85.1 / 72.6 ps at SS, 64.6 / 53.5 ps at FF), the latest branch's mean 416.4 ps and the
earliest 401.8 ps after three passes and 111 trim buffers.

On run r37's final database the banks' median late arrival at FF comes 6.1 ps ahead of the
registers' median (252.9 against 259.0 ps; r16's tree database: about 8 ps), not the 10 to 30 ps
that the plan allows (after routing in run r27 they came up to 107 ps behind; see the
known weaknesses, Clock structure): their own branches hang on the half-taps like the register branches, and their longer nets
to the die edge take back most of what the lighter gate load gives. Their hold of 50 ps (55 ps
derated, plus 8 ps uncertainty) is therefore closed at FF by hold cells on the write data: the
tree step's repair adds 3,023 delay cells in run r37 (about 3,400 in r16), where run r15's tree, with the macros up to
110 ps ahead, needed 2,223. The read path neither gains nor loses: read data leaves the bank 240 ps
after its clock (view plus 10% derate) and is taken by registers clocked at the same time.

Shift mode and the panel
^^^^^^^^^^^^^^^^^^^^^^^^

In shift mode the core and cfg registers take ``scan_clk`` through the same root and trunk as the
functional clock, so their port registers lie within the cfg clock's lead over the core (the
divider's flop is bypassed, about 90 ps at SS) of each other, far inside the scan ports' 500 ps.

The 33 panel registers (``pix_*``) have no gate. They are clustered behind level buffers like any
other registers without a gate, so their arrival is bounded by the core skew above; the port skew
limit of 49.3 ps around their mean is checked by sign-off.

Core to cfg hold
^^^^^^^^^^^^^^^^

The cfg registers come within 30 ps of the core registers at SS in the functional modes. The
core-to-cfg and cfg-to-core bits are repaired at FF by hold cells, like every other path.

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

The outline was fixed at RTL freeze from the synthesized area at 52% utilization and 2.5:1,
long side west to east. ``flow/floorplan.py`` keeps that core of 9,303 sites by 744 rows
whatever the synthesized area, writes the macro placement and keep-outs, and stops if cells and
macros would fill more than 56% of the core. The floorplan check (``make floorplan-check``)
holds the placed die to 504.52 x 203.04 um.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Macros, 16 x 33.25 x 84 um and 2 x 16.72 x 21.6 um
     - 44,688 + 722 = 45,410 um2
   * - Standard cells at RTL freeze, by their LEF outlines
     - 7,079 um2
   * - Core at 52%: (45,410 + 7,079) / 0.52
     - 100,940 um2
   * - Core at 2.5:1 on the site (0.054 um) and row (0.27 um) grid
     - 502.362 x 200.88 um (9,303 sites, 744 rows)
   * - Die with a 1.08 um margin on each side, given to 10 nm and rounded down (the east
       margin is then 1.078 um)
     - 504.52 x 203.04 um, 102,437.7 um2 (the outline limit is 102,438 um2)

Before the store columns' OR trees were kept apart (README, section RTL freeze) the cells took
6,917 um2 and the core was 501.55 x 200.61 um (run r03). With the AXI responses held low in
reset they take 7,077 um2 and the outline is unchanged (synthesis of commit 5867cf1). After
every repair of run r15 the cells take 9,686 um2, so cells and macros fill 54.6% of the core,
and the cells 17.5% of the core outside the macros.

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 38

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West
     - 0 to 44
     - full height
     - Link input register, FIFO, packer
   * - Column k (0 to 3)
     - 44 + 94.5k to 134.5 + 94.5k
     - full height
     - Banks of phase 2k (x 44 to 77.25, plus 94.5k), a 24 um channel, banks of phase
       2k + 1 (x 101.25 to 134.5, plus 94.5k)
   * - Bank rows
     - in each column
     - 117.936 to 201.936 (north), 1.08 to 85.08 (south)
     - Even-row banks north, odd-row banks south
   * - Spine
     - west to east
     - 85.08 to 117.936
     - Write-word broadcast, request broadcast, crossbar chain
   * - East
     - 422 to 504.52
     - full height
     - East register, race guard, sampler, coordinate unit, scan counters, AXI slave and
       registers. Table macros in the north-east corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bank row
     - Left of the channel (phase 2k)
     - Right of the channel (phase 2k + 1)
   * - North (even rows, ``bank_slice[0]`` and ``[2]``)
     - MY
     - R0
   * - South (odd rows, ``bank_slice[1]`` and ``[3]``)
     - R180
     - MX

The two ``fakeram7_128x64`` macros sit in R0 against the core's east edge (x 486.722 to
503.442 um), copy 0 at the top (y 180.336 um) and copy 1 below it (y 154.752 um). Each lower
macro edge lies on the M4 track grid of 0.048 um, or half a track off it for a macro flipped
in y, so that the macro pins sit on tracks.

The main margins follow from these positions. The spine between the bank rows is 32.86 um
high. The gaps between back-to-back banks of neighbouring columns are 4 um wide and hold no
cells (keep-outs), as does the 4 um gap between the two table macros. Column 3 ends at
x 418 um, 4 um short of the east region. Cell rows keep 2 um from every macro, and the macros'
power grid takes a 2 um halo.

Macro pins face the channels, where the column's slots, arbiter and crossbar stage are
placed. The orientations put every bank's ``rd_out`` next to the spine and its clock and
address pins at the die's north or south edge, so the read path is short and the clock pins
of both rows are 100 um from the spine. Wide buses cross the macros on M5 to M7.

No placement region is set. Regions were tried and dropped in runs r06 and r07, and again in run
r43: there the link FIFO's cells, its read choice and the packer's pair registers were held in
x 170 to 330 um of the horizontal channel during global placement, which met setup at placement
(+11.8 ps at SS against r42's -119.7 ps) but crowded the cells that it kept out at its edges, so
that global routing ended 149 track units over (r42: 3), detailed routing took twice as long and
a half-tap net that crossed channel 3's crowded crossing came 59 ps later than estimated. The
timing- and routability-driven placer puts the units where their pins and neighbours draw them
(run r08: the east units in the east region). The clock mux and the divider sit at the south
edge beside the clock pins at channel 2's mouth (x 272 to 279 um in run r15), where
``flow/cts_setup.tcl`` holds the two test selects beside the mux's OR gate.

``link_data`` pins sit mid-height on the west edge and ``pix_*`` mid-height on the east edge,
both on M4. On the south edge, on M5, ``clk_link`` and ``rst_link_n`` are at the west region,
the other clock pins at channel 2's mouth (x 278.25 um), the host pins at the east region, and
the scan pins where the pin placer puts them after the chains are stitched. The north edge has
no pins. The integration document gives the order of every edge.

Power grid
----------

The block has one supply domain with the nets ``VDD`` and ``VSS`` (``flow/pdn.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - cell rows
     - Rails along the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - Straps over the core and the macros, which connect their M4 supply pins to them
   * - M6
     - 0.288 um
     - 5.4 um
     - Straps
   * - M7
     - 0.544 um
     - 21.6 um
     - Straps
   * - M8
     - 1.6 um
     - 21.6 um
     - Horizontal straps across the core, the block's supply pins
   * - M9
     - 1.6 um
     - 21.6 um
     - Vertical straps across the core, the block's supply pins

``VDD`` lies 3.2 um above or east of ``VSS`` in each M8 and M9 pair. The via arrays between M6
and M7 and between M8 and M9 take a wider cut pitch (0.078 and 0.114 um), because the default
arrays break the deck's cut spacing on V6 and V8. The platform gives M8 and M9 no resistance,
so the grid script sets the extraction rules' values for them. Signals and clocks are routed
on M2 to M7.

The static IR drop limit is 3% of the 0.63 V supply, 18.9 mV on each rail, at the workload's
power with each 256x256 macro taken at 4.5 mW and each 128x64 macro at 1.5 mW (75 mW of
macros in all). The limit is this block's share, measured from its own M9 pins. The drop of
the chip grid above the pins adds to it and is the integrator's to budget. Run r15's sign-off,
fed at the 23 M9 shapes of each net, found 12.9 mV on ``VDD`` and 10.5 mV on ``VSS`` at TT
(0.70 V) on 96.7 mW, of which it took 82.0 mW for the macros. Macro power and the drop rest on
the typical-only SRAM views and are estimates.

Scan and clock gating
---------------------

Every functional register is a mux-scan flip-flop (``SDFH``, inverting output).
``flow/scan_swap.tcl`` replaces each ``DFFHQNx1`` to ``x3`` by the ``SDFH`` of the same size and
threshold voltage after floorplan, and ``flow/scan_stitch.tcl`` stitches the chains after the
first global placement. There are 16 chains, each inside one clock domain (link, core, cfg), so
none needs a lockup latch, and no chain ends on a synchronizer's first stage. Each domain gets
one chain, and each further chain goes to the domain whose chains are longest. Within a domain
a chain takes an x stripe with an equal share of the flip-flops and runs up and down an even
number of columns in it, so that it starts and ends at the south edge, near the scan pins.
Each chain's last flip-flop drives ``scan_out`` through an AND2 with ``scan_en``, so the scan
outputs are low outside shift. After the clock tree is built, ``flow/scan_reorder.tcl`` orders
every chain again by leaf clock net, keeping its flip-flops and ports.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Domain
     - Chains
     - Flip-flops a chain (r15)
     - Flip-flops in all
   * - core
     - 9
     - 712 to 713
     - 6,416
   * - link
     - 6
     - 684 to 685
     - 4,108
   * - cfg
     - 1
     - 191
     - 191

The longest chain sets the shift at 713 ``scan_clk`` cycles. Reset synchronizers, data
synchronizers and the clock mux's and divider's own flip-flops are not on chains. Functional
registers use synchronous resets, since no scan flip-flop has an asynchronous one.

Clock gates are ``lsr_clock_gate`` with their test enable on ``scan_en``: one per FIFO entry,
per write slot, per bank and table macro, per crossbar and sampler pipeline stage, and per
register group. The RTL instantiates ``ICGx1``, and the tree step replaces each by an SLVT
``ICGx5`` where it drives a macro's clock pin and by an SLVT ``ICGx2`` elsewhere. The mux's own
two gates stay ``ICGx1`` with the test enable tied low.

Implementation
--------------

``flow/config.mk`` drives OpenROAD-flow-scripts, and ``flow/Makefile`` adds the project's steps.
Routing and the timing ECO take fourteen threads, every other stage eight.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Stage
     - What the flow does
     - Files
   * - Synthesis
     - Yosys with the slang frontend at the slow corner over LVT, RVT and SLVT, ABC at
       986 ps, without the stock adder map. The kit cells that the RTL instantiates are taken
       from Liberty as black boxes.
     - ``flow/config.mk``
   * - Floorplan
     - Outline, macro placement and keep-outs from the synthesized database, pins from the
       pin order file, the power grid, and the scan flip-flops swapped in.
     - ``flow/floorplan.py``, ``flow/pins.tcl``, ``flow/pin_order.cfg``, ``flow/pdn.tcl``,
       ``flow/scan_swap.tcl``
   * - Placement
     - Timing- and routability-driven at a density of 0.60. The chains are stitched after
       the first global placement and the scan pins placed on the south edge. Cells added by
       repair join the supply nets after every stage that adds them.
     - ``flow/config.mk``, ``flow/scan_stitch.tcl``, ``flow/supplies.tcl``
   * - Clock tree
     - The clock structure of section Clock structure in place of the tree builder, the chains
       ordered by leaf clock net, the trunk routed alone and extracted, tap and branch trim, the
       trunk's wires removed, then slew and capacitance repair, the scan-enable nets that
       reach clock gates split by place into groups of at most 16 loads, each with its own
       buffer, and setup repair of 300 iterations at most. Hold is then repaired in func120
       at FF, in shift at FF and in func120 at SS, a session each, with the kit's HB delay
       cells allowed; each session first gives macro input pins an inverter or buffer of
       their own where a register's output shares one with other loads.
     - ``flow/cts_setup.tcl``, ``flow/clock_structure.tcl``, ``flow/clock_trim.tcl``,
       ``flow/trunk_route.tcl``, ``flow/cts_repair.tcl``, ``flow/cts.mk``,
       ``flow/scan_reorder.tcl``, ``flow/enable_split.tcl``, ``flow/hold_repair.tcl``,
       ``flow/macro_pin_drivers.tcl``
   * - Global routing
     - The trunk and the core taps' and half-taps' nets routed alone first on M6 and M7 with
       the ``clk_trunk`` rule, then every net
       on M2 to M7, and the trunk's own guides put back. Capacity held back is 0.25 on M2 and
       M3, 0.05 on M4 (the banks' pin layer) and 0.15 on M5 to M7. Other clock nets may use M2
       to M7 without a non-default rule, and the router's pin access ahead of global routing
       is left out. Ten extra
       iterations at most, with congestion allowed to remain.
     - ``flow/grt_layers.tcl``, ``flow/trunk_route.tcl``, ``flow/route.mk``
   * - Detailed routing
     - Eight iterations at most, no antenna repair after it.
     - ``flow/route.mk``
   * - Timing ECO
     - The routed database extracted (OpenRCX) in a session of its own; against that SPEF,
       slew, capacitance and setup repair in func120 at SS, then hold repair in func120 and
       in shift at FF, TT and SS, and slew and hold once more, a session each, with the other
       cells held in place; the block routed again from its guides, the clock nets keeping
       their wires; extracted again, touch-up rounds of the same repairs and a detailed route
       of the nets that they changed alone; then, each on a new extraction, setup in func120
       at SS by threshold-voltage swaps alone (every cell of every failing path to SLVT, in
       rounds, up to 20% of the cells in SLVT), hold swaps one step slower in shift and
       func120 at FF, and setup swaps again. No session that writes a database has extracted.
     - ``flow/eco.tcl``, ``flow/eco_rounds.sh``
   * - Finishing
     - Fill, final report, GDS merge, and the hand-off views.
     - ``flow/views.mk``, ``scripts/write_views.tcl``

``flow/reuse.py`` records a hash of each stage's inputs, so that a kept build folder is reused
where a stage's inputs are unchanged.
