Interface
=========

The late-stage reprojection store has five interfaces: the link input on the west edge, the
panel output on the east edge, the AXI4-Lite host port with its interrupt on the south edge,
and the clock, reset and scan pins, also on the south edge. This document gives what is seen
at these ports and in the registers, and the outcome wherever two requests meet on one
address or resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_a``
     - in
     - 1
     -
     - Display PLL A, 1,014 MHz (period 0.986 ns), core clock at 120 Hz
   * - ``clk_b``
     - in
     - 1
     -
     - Display PLL B, 760.5 MHz (period 1.314 ns), core clock at 90 Hz
   * - ``clk_link``
     - in
     - 1
     -
     - Link receiver clock, 450 MHz (period 2.222 ns), asynchronous to all others
   * - ``scan_clk``
     - in
     - 1
     -
     - Test clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``clk_sel``
     - in
     - 1
     - asynchronous
     - Core clock select: 0 selects ``clk_a``, 1 selects ``clk_b``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 clocks every domain from ``scan_clk`` and bypasses the divider
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable, also the test enable of every clock gate
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Core domain reset, active low
   * - ``rst_link_n``
     - in
     - 1
     - asynchronous
     - Link domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - Host (cfg) domain reset, active low
   * - ``link_data``
     - in
     - 64
     - ``clk_link``
     - Pixel pair and flags, see `Link input`_
   * - ``pix_data``
     - out
     - 30
     - core
     - Output pixel, 0 whenever ``pix_de`` is 0
   * - ``pix_de``
     - out
     - 1
     - core
     - Data enable
   * - ``pix_hsync``
     - out
     - 1
     - core
     - Horizontal sync, active high
   * - ``pix_vsync``
     - out
     - 1
     - core
     - Vertical sync, active high
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - 
     - 16, 1, 1
     - ``cfg_clk_out``
     - AXI4-Lite write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     -
     - 32, 4, 1, 1
     - ``cfg_clk_out``
     - AXI4-Lite write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     -
     - 2, 1, 1
     - ``cfg_clk_out``
     - AXI4-Lite write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     -
     - 16, 1, 1
     - ``cfg_clk_out``
     - AXI4-Lite read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     -
     - 32, 2, 1, 1
     - ``cfg_clk_out``
     - AXI4-Lite read data channel
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk_out``
     - Interrupt, active high, registered
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - The host clock ``clk_cfg`` (core clock divided by 2), forwarded to the AXI master
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs

The AXI4-Lite port has no ``AxPROT`` signals. The host samples and drives it on the rising
edge of ``cfg_clk_out``.

Pixels are 30 bits wide with red in [29:20], green in [19:10] and blue in [9:0].

Link input
----------

``link_data`` is sampled on every rising edge of ``clk_link``. There is no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Function
   * - [29:0]
     - Even pixel of the pair (pixel 2j of the row's pair j)
   * - [59:30]
     - Odd pixel of the pair (pixel 2j + 1)
   * - [60]
     - Valid. A cycle with valid 0 carries nothing and its other bits are ignored.
   * - [61]
     - Line start: this pair is the first pair of the next row
   * - [62]
     - Frame start: this pair is the first pair of row 0
   * - [63]
     - Reserved, ignored

A row has 1,280 pairs. A pair with frame start begins row 0, whether line start is set or
not. A pair with line start alone begins the row after the previous one. Pairs after the
first pair of a row are counted from it, so pair j of a row holds pixels 2j and 2j + 1.
Four pairs make one store word. A word that is still incomplete when a new row begins is
dropped. Pairs beyond pixel 2,559 of a row and rows beyond 2,559 are dropped. After a link
reset or a core reset, every pair is dropped until the first pair with frame start.

The link source must deliver row y during scan lines y - 7 and y - 6 (frame-relative, modulo
2,600) and must have delivered its last pair before line y - 5 starts. A row written earlier
overwrites a row that the reader still needs, and a row written later is missing when it is
read. Both cases are seen as a tag mismatch (`Race guard`_). The host paces the link from
``SCAN_ROW``.

The link FIFO holds 64 pairs. A valid pair that finds it full is lost and sets
``STATUS.overflow``. At the link rate of one pair per ``clk_link`` cycle the FIFO fills only
while the packer waits for a write slot or while the core clock is slower than the pair
rate, so a row delivered in a burst is accepted as long as the core drains it.

Panel output
------------

All panel outputs come straight from registers on the core clock. Times are counted in core
cycles at the pins, from the cycle in which ``pix_hsync`` rises (c = 0).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Timing
   * - ``pix_hsync``
     - 1 for c = 0 to 7 of every line
   * - ``pix_de``
     - 1 for c = 12 to 2,571 on active lines 0 to 2,559; pixel x is output at c = 12 + x
   * - ``pix_vsync``
     - 1 for the whole of lines 2,564 to 2,567, from c = 0 of line 2,564 to c = 3,249 of line 2,567
   * - ``pix_data``
     - The pixel while ``pix_de`` is 1, else 0

A line is 3,250 core cycles and a frame is 2,600 lines, of which lines 2,560 to 2,599 are
blanking. The latency from ``pix_hsync`` rising to the first ``pix_de`` is exactly 12 core
cycles in both functional modes, because the panel counts cycles and not strobes. The
pipeline never stalls within a line, so the rate is one pixel per core cycle, 786.6 Mpixel/s
averaged over a frame at 120 Hz.

A line starts in the core cycle in which the horizontal counter wraps, and ``pix_hsync``
rises at the pins in the next cycle, so the first pixel of a line reaches the pins 13 core
cycles after its line start. After a core reset the scan starts at line 2,592 in the first
core cycle after the reset ends.

Output pixels
-------------

Each band b (0 to 63) covers the 40 active lines 40b to 40b + 39 and has its own affine
coefficients. Source points are 24-bit two's complement values with 12 fraction bits,
relative to the image centre (1280, 1280). Increments are 20-bit two's complement values
with 12 fraction bits, sign-extended before they are added.

For line l = 40b + k, the line start point (U, V) is (u0, v0) at k = 0, and
(U, V) + (du/dy, dv/dy) of the line before for k > 0. For pixel x of the line, the source
point (u, v) is (U, V) at x = 0 and (u, v) + (du/dx, dv/dx) of the pixel before for x > 0.
No sum wraps. A line start sum that leaves the 24-bit range makes every pixel of that line
and of the rest of the band black. A pixel sum that leaves the range makes that pixel and
the rest of the line black. After a core reset, every line up to the first band read is
black and fetches no word.

The image position is X = u + 1280 x 4096 and Y = v + 1280 x 4096. The footprint's top left
pixel is (x0, y0) = (floor(X / 4096), floor(Y / 4096)), and the weights are the six most
significant fraction bits, wx = X[11:6] and wy = Y[11:6]. For scan line r, y0 is clamped to
r - 4 to r + 4. A clamped y0 also sets wy to 0. The clamp comes before the in-image rule, so
a source row far beyond the reach shows row r - 4 or r + 4 unless that row is outside the
image.

The four footprint pixels are P00 = (x0, y0), P01 = (x0 + 1, y0), P10 = (x0, y0 + 1) and
P11 = (x0 + 1, y0 + 1). A pixel outside the image (x or y outside 0 to 2,559) is black, and
so is a pixel whose word failed its check. For each 10-bit channel:

.. code-block:: text

   h0  = P00 * (64 - wx) + P01 * wx
   h1  = P10 * (64 - wx) + P11 * wx
   out = (h0 * (64 - wy) + h1 * wy + 2048) >> 12

The reference model in ``model/lsr_model.py`` computes the same values bit for bit.

Race guard
----------

Every fetched store word carries the row number that it was written for (its tag) and one
parity bit per pixel pair. The tag is compared with the row that the word is fetched for,
and the parity of each pair is checked. A word whose tag differs raises a race event. A word
with the right tag and a parity error raises a parity event. In both cases the word's pixels
count as black and ``RACE_ROW`` takes the current scan line. Every in-image word of the
footprint is fetched and checked, also word w + 1 when the pixel's lane is below 7 and row
y0 + 1 when its weight is 0. A word that lies outside the image is not fetched and not
checked. A failed word's pixels are black and the weights are not changed.

Registers
---------

All registers are 32 bits wide at 32-bit aligned byte addresses. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C53_5201
   * - 0x0004
     - ``STATUS``
     - RO, W1C
     - [0] race, [1] parity, [2] overflow, [3] core_reset (sticky, write 1 to clear);
       [8] core_in_reset (live, read only)
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - [3:0] enables for ``STATUS`` [3:0], reset 0
   * - 0x000C
     - ``SCAN_ROW``
     - RO
     - [11:0] current scan line, 0 to 2,599
   * - 0x0010
     - ``RACE_ROW``
     - RO
     - [11:0] scan line of the latest race or parity event, 0 after a core reset
   * - 0x0014
     - ``SCAN_JUMP``
     - WO
     - [31] go, [11:0] line. Reads 0.
   * - 0x0018
     - ``BAND_SELECT_LO``
     - RO
     - Active copy of bands 31 to 0, one bit a band
   * - 0x001C
     - ``BAND_SELECT_HI``
     - RO
     - Active copy of bands 63 to 32
   * - 0x0020
     - ``BAND_READY_LO``
     - RO
     - Ready marks of bands 31 to 0
   * - 0x0024
     - ``BAND_READY_HI``
     - RO
     - Ready marks of bands 63 to 32
   * - 0x0028
     - ``UPDATE_STATE``
     - RO
     - [5:0] band of the update in progress, [9:8] writes of it accepted so far (1 to 3),
       [15] busy. Reads 0 when no update is in progress.
   * - 0x1000 to 0x13FC
     - ``TABLE``
     - RW
     - Coefficient window: entry e at 0x1000 + 8e, bits [31:0] at +0 and [63:32] at +4

``cfg_irq`` is the OR of ``STATUS[3:0] & IRQ_ENABLE[3:0]``, registered on ``clk_cfg``.

``STATUS.core_reset`` is set whenever the host domain, out of its own reset, sees the core
domain in reset. The other flags are set by their events in the core domain.

``SCAN_JUMP`` with bit 31 set makes the next line start load the given line instead of the
next one. It lets the block align its raster with the other eye's block. A write with a line above
2,599 starts no jump and leaves a pending jump as it was. Its line bytes are stored like
those of any ``SCAN_JUMP`` write, and it completes with OKAY. A jump moves the line counter only. The line
start point is loaded at each band read and steps by (du/dy, dv/dy) at every later line
start, so after a jump it continues from the lines actually scanned until the next band
read.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - Read or write of a mapped register
     - OKAY
   * - Write to a read-only register
     - OKAY, nothing changes
   * - Read or write of an unmapped address
     - SLVERR, reads return 0
   * - ``TABLE`` write with ``s_axi_wstrb`` other than 0xF
     - SLVERR, nothing changes
   * - ``TABLE`` write out of update order (`Coefficient table`_)
     - SLVERR, nothing changes
   * - ``TABLE`` access or ``SCAN_JUMP`` write whose handshake comes while the core domain
       is in reset, up to and including the first core clock edge after ``rst_core_n``
       rises
     - SLVERR, nothing changes. One whose handshake comes later is served.
   * - ``SCAN_JUMP`` read, also while the core domain is in reset
     - OKAY, reads 0
   * - ``TABLE`` access accepted before a core reset asserts
     - SLVERR if the reset asserts before the core domain takes the access, at the fifth
       core clock edge after the handshake (later if the access meets a band read). OKAY if
       it asserts after, and the reset then clears any mark or update that the write set.

For other registers ``s_axi_wstrb`` selects the bytes that are written, and the go bit of
``SCAN_JUMP`` needs the strobe of byte 3. A byte of the ``SCAN_JUMP`` line whose strobe is low
keeps its value from the previous ``SCAN_JUMP`` write (0 after a host reset). Address bits
[1:0] are ignored.

The slave serves one transfer at a time. After a response handshake it sees a waiting
request at the next ``clk_cfg`` edge and raises its ready in the cycle after. It accepts a write only when the address and the
data are both valid, and raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle,
in the cycle after it sees both. It raises ``s_axi_arready`` for one cycle in the cycle after
it sees ``s_axi_arvalid``. An AXI write whose address and data are both valid is taken ahead
of a read presented in the same cycle. A write address without its data does not hold back a
read. The response of a register access is presented in the third cycle after the handshake
cycle. A ``TABLE`` access also waits for the core domain, and for the coordinate unit's band
read if it meets one, so its response comes later. Every ``TABLE`` write has taken effect in
the table before its response is presented.

Coefficient table
-----------------

Each band has two entries. Entry 2b holds u0 in [23:0], v0 in [47:24] and du/dx[15:0] in
[63:48]. Entry 2b + 1 holds du/dx[19:16] in [3:0], dv/dx in [23:4], du/dy in [43:24] and
dv/dy in [63:44].

The table is double-buffered per band. A band's select bit says which copy is active, and
the host window reads and writes the other, inactive copy. The coordinate unit reads the
band's two entries in cycles c = 2,599 and 2,600 of line 40b - 1 (for band 0, of line
2,599), counted as at the pins. If the band's ready mark is set in the first of these
cycles, the select flips and the mark clears before the read, so the band is scanned with
the new copy. Otherwise the band keeps its active copy.

The host writes a band as one update of four 32-bit writes, in this order:

1. the lower half of entry 2b,
2. the upper half of entry 2b,
3. the lower half of entry 2b + 1,
4. the upper half of entry 2b + 1.

Write 1 is always accepted. It starts a new update of band b, discards any update in
progress of any band, and withdraws band b's ready mark if it is set, so a band that is
already marked can still take a newer pose. Writes 2, 3 and 4 are accepted only as the next
step of the update in progress of the same band, and otherwise get SLVERR and change
nothing. Write 2 writes entry 2b into the inactive copy. Write 4 writes entry 2b + 1 and
sets the mark at the fifth core clock edge after its handshake, so it takes effect at the
band's read when its handshake comes at least five core cycles before cycle 2,599 begins. A band is therefore only ever marked ready with all four halves of one
update.

Writes 1 and 3 are held in a staging register and reach the macro with the upper half, in
writes 2 and 4. Reads of the window return the addressed half of the entry in the band's
inactive copy as the macro holds it, so a lower half written by write 1 or 3 reads back only
after the following upper-half write. Reads change nothing in the update in progress.

A write that is refused leaves the update in progress as it was. An update that write 1 of
another band discards leaves its band unmarked, with the active copy unchanged and the
inactive copy holding whatever of the update reached the macro.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two crossbar ports on one store bank
     - Never occurs. Rows y0 and y0 + 1 differ in parity and words w and w + 1 differ in
       phase, so the four ports of a footprint always read four different banks. There is
       no arbitration between ports.
   * - A read and a write on one store bank in one cycle
     - The read is served. The write waits in its column's write slot and is written in
       the first cycle in which no port reads that bank.
   * - A read of a word whose write still waits in the packer's output register or in its
       slot
     - In the phase-7 banks the read returns the waiting word. In the other banks it
       returns the bank's previous content (the row 12 rows earlier in the same ring slot,
       or a word never written), which fails the tag check and raises a race event. Within
       the delivery deadline only word 319 can still wait when its row is first read.
   * - The two write slots of one column
     - Each slot serves the two banks of its own phase, so both can write in the same
       cycle.
   * - The packer needs a write slot that is full
     - The packer waits, and the link FIFO absorbs the pairs that arrive meanwhile.
   * - Link data against a full FIFO
     - The pair is lost and ``STATUS.overflow`` is set.
   * - A host W1C and a hardware set of the same ``STATUS`` bit in one cycle
     - The bit stays set. ``STATUS.core_reset`` is set again in every cycle in which the
       core domain is in reset, so a W1C clears it only after the core domain has left
       reset.
   * - A ``STATUS`` or ``IRQ_ENABLE`` change and ``cfg_irq``
     - ``cfg_irq`` follows ``STATUS[3:0] & IRQ_ENABLE[3:0]`` one ``clk_cfg`` cycle later. A
       W1C that clears the last enabled flag has ``cfg_irq`` low by the cycle in which its
       write response is presented.
   * - A race event and a parity event in one cycle
     - Both flags are set and ``RACE_ROW`` takes the scan line once.
   * - A host write to a read-only register that the core domain updates in the same
       cycle
     - OKAY, and the core domain's update stands.
   * - A host read of ``SCAN_ROW``, ``RACE_ROW``, ``BAND_SELECT_*``, ``BAND_READY_*`` or
       ``UPDATE_STATE`` while the core domain updates it
     - The read returns the value held at the ``clk_cfg`` edge that samples it. The core and
       cfg domains are synchronous, so every bit of the value comes from the same core cycle.
   * - An AXI read and an AXI write presented in one cycle
     - The write is taken first and the read after the write's response. The read returns
       the register as the write left it. For ``STATUS`` that is the value after the clear,
       for ``SCAN_JUMP`` 0, and for a ``TABLE`` lower half the content of the macro
       (`Coefficient table`_).
   * - A host table access and the coordinate unit's band read
     - The band read is served. The host access waits for a cycle in which the coordinate
       unit reads neither copy, whichever band and copy it addresses. The band read takes
       two core cycles.
   * - Write 4 of an update and the band's read
     - Write 4 waits for the read and sets the mark after it, so the update takes effect
       at the band's read one frame later.
   * - Write 1 of an update and the band's read in one cycle
     - The read flips the select if the mark is set, then write 1 is taken against the
       new inactive copy.
   * - A table write and the band's select flip
     - A write taken after the flip goes to the new inactive copy. An update in progress
       always has its mark clear, so no flip can split it.
   * - Write 1 of a band while an update of another band is in progress
     - Write 1 is taken and the other update is discarded (`Coefficient table`_).
   * - A ``SCAN_JUMP`` write and a line start
     - The jump takes effect at the first line start after the write has reached the
       core domain.
   * - Two ``SCAN_JUMP`` writes with go before one line start
     - The later line is taken.
   * - A core event while the host domain is in reset
     - Race, parity and overflow events set no ``STATUS`` flag. ``RACE_ROW`` still takes
       the scan line of a race or parity event.

Resets
------

Each reset pin is asserted asynchronously and released synchronously in its own domain. A
reset pin must stay low for at least 8 cycles of the slowest clock that it resets (22 ns
covers every domain in both functional modes, since ``clk_cfg`` has a period of 2.628 ns at
90 Hz), so that the link FIFO's pointers and flags are clear on both sides before either side
leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_link_n``
     - Flushes the link FIFO (both pointers) and the packer's partial word. The packer then
       drops pairs until the next frame start. The scan, the table and the registers keep
       running.
   * - ``rst_core_n``
     - Also flushes the FIFO and the packer, clears the write slots, restarts the scan at
       line 2,592, sets every band select to the first copy, clears every ready mark and
       the update in progress, clears ``RACE_ROW`` and sets ``STATUS.core_reset``. The host
       must rewrite the table before it marks bands ready. The core clock and
       ``cfg_clk_out`` keep running.
   * - ``rst_cfg_n``
     - Clears the AXI slave and the registers (``STATUS``, ``IRQ_ENABLE``, the ``SCAN_JUMP``
       line). Band selects, marks, the update in progress and the scan live in the core
       domain and keep running. A ``TABLE`` write in flight gets no response and may or may
       not reach the table, so the host starts the band's update again with write 1.

No port accepts a transfer while the logic behind it is in reset. The link input takes pairs
sampled from the second ``clk_link`` edge after ``rst_link_n`` and ``rst_core_n`` are both
high. Pairs sampled earlier are dropped without counting as an overflow. While
the host domain is in reset, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 at once, and
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` and ``cfg_irq`` are 0 from the first
``clk_cfg`` edge in the reset. While the core domain is in reset, the panel outputs are 0
from the first core clock edge in the reset, and ``TABLE`` accesses and ``SCAN_JUMP`` writes
get SLVERR. From that edge ``SCAN_ROW`` reads 2,592, ``RACE_ROW``, ``BAND_SELECT_*``,
``BAND_READY_*`` and ``UPDATE_STATE`` read 0, and a refused ``TABLE`` read returns 0.

The first link pair that the link input takes after a link or core reset begins a row if
it carries frame start. The first AXI access after a host reset is served as in normal
operation.

Only both ``rst_core_n`` and ``rst_cfg_n`` low together (power-on) reset the clock mux and the
divider. ``clk_a`` and ``clk_b`` must both run during that reset, because each source's mux
flip-flops are reset on its own clock. The core clock stops during a power-on reset, and
``cfg_clk_out`` does not rise in it. It is low from the first core clock edge in the reset and
keeps its level where none comes. The panel outputs, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready`` and ``cfg_irq`` keep their power-up values until their clocks give an edge
in the reset. When both pins rise together, the core clock starts at the seventh rising edge of the
selected source, the core domain leaves reset after two core clock edges, ``cfg_clk_out``
first rises at the third core clock edge, and the host domain leaves reset after two
``clk_cfg`` edges (the fifth core clock edge).

Clock select
------------

``clk_sel`` may change at any time. The mux first stops the running clock at its low phase and
then starts the other, so its output carries only whole high and low phases of ``clk_a`` or
``clk_b``, never a pulse narrower than half a ``clk_a`` period. During the switch the core
clock stops for a few cycles of each source. Both sources must run until the switch has
completed. The old source's gate closes only on edges of the old source, and the new source
starts only after it has seen the old one's request fall, so a switch away from a stopped
source leaves the core clock stopped until that source runs again. The scan counters count
core cycles, so the line in progress is stretched and the next lines run at the new rate. The
first 12 lines after a switch scan without a race flag when the link is paced from
``SCAN_ROW``.
