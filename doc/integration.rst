Integration
===========

The late-stage reprojection store (``lsr``) is a flat ASAP7 block of 504.52 x 203.04 um with
16 ``fakeram7_256x256`` banks and two ``fakeram7_128x64`` table macros inside. It takes pixel
pairs from the link receiver on its west edge, drives the panel transmitter from its east edge
and is programmed over AXI4-Lite on its south edge, where its clock, reset and scan pins also
sit. Power enters on M8 and M9 straps that cover the block. The ports, registers and the
outcome of every collision are given in the interface document, and the design in the
specification.

The block is not signed off: run r44 (commit 5ff8fc0, one ``make signoff`` from a clean
checkout and an empty build folder) passes the complete sign-off (SIGNOFF PASS) and every own
check but one, core insertion through the mux (384.7 ps at SS, limit 350). r44's final database
is the base for the hand-off, and the views below are written from it. It carries the current
RTL, which differs from release 1.0's at the ports in four ways, all given in the interface
document: host requests are ignored while the host domain is in reset, the lines before the first
band read after a core reset are black, a row whose last pair comes just before its deadline no
longer races, and the link input takes pairs from the second ``clk_link`` edge after its resets
rise. Release 1.0 (run r23, commit 949750c) was SIGNOFF OPEN. Every clock is
distributed by a designed structure (specification, section Clock structure). Figures below that name an older run (r15, r16) were not measured again on the
structure; each names its run.

The kit's SRAM views are typical only. The mode constraints derate the macros' cell delays by
10% for this reason, and two kinds of figure rest on those views and are estimates: the timing
of every path that starts or ends at a macro (bank and table reads, macro input hold), and the
power and IR drop, in which the macros are taken at their Liberty and planned power. The other
timing figures are computed at SS, TT and FF with the kit's standard-cell views.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``. The timing views
take one session for each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - View
     - File
     - Content
   * - GDS
     - ``lsr.gds``
     - Final layout with fill. The cells ``fakeram7_256x256`` and ``fakeram7_128x64`` are
       empty, because the flow has no layout for the macros (sign-off takes them as black
       boxes with their LEF pins), so the chip's merge must supply it.
   * - LEF
     - ``lsr.lef``
     - Abstract, ``CLASS BLOCK``, 504.52 x 203.04 um. Signal pins on M4 (west and east
       edges) and M5 (south edge). M1 to M7 are each obstructed over the whole block. M8 and
       M9 carry no obstruction, only the ``VDD`` and ``VSS`` straps, which are the supply pins.
   * - Liberty
     - ``lsr_func120_SS.lib``, ``lsr_func120_FF.lib``, ``lsr_func90_SS.lib``,
       ``lsr_func90_FF.lib``, ``lsr_shift_SS.lib``, ``lsr_shift_FF.lib``
     - Each mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each from a session of its own
       with the final SPEF and a copy of the mode's SDC (below).
   * - Early Liberty
     - ``lsr_<mode>_SS_early.lib``, ``lsr_<mode>_FF_early.lib``
     - The same cell with each clock-to-output arc at the output's earliest arrival, for min
       analysis.
   * - Netlist
     - ``lsr.v``
     - Final netlist with the scan chains stitched, without fill and tap cells.
   * - SPEF
     - ``lsr.spef``
     - One extraction of the final database with the platform's single rule set. Sign-off
       uses the same parasitics at SS, TT and FF, and so must the chip.
   * - SDC
     - ``lsr_func120.sdc``, ``lsr_func90.sdc``, ``lsr_shift.sdc``
     - The block's three modes as the sign-off reads them. Each sources the sign-off
       installation's port budget helper (``source /opt/signoff/sdc.tcl``) for
       ``at_mean_arrival``, so a top that reads them needs that file too.
   * - Pin order
     - ``lsr_pins.csv``
     - Every signal pin of the final database: edge, order along the edge, name, direction,
       layer and centre (`Pin order`_).
   * - Scan chains
     - ``lsr_scan_chains.tsv``
     - The chains as stitched, register by register (`Test`_).

The SDC copy behind each Liberty view differs from the mode's SDC in three ways:

- It has no driving cells, because the top counts its own drivers.
- ``clk_core``, the combinational clock at the mux output, is folded into its master
  (``clk_a`` in func120, ``clk_b`` in func90), so the panel arcs relate to that port.
- The host arcs (``s_axi_*``, ``cfg_irq``) relate to the ``cfg_clk_out`` pin, and
  ``cfg_clk_out`` has an arc from its master's port.

At the top, ``cfg_clk_out`` must therefore be a generated clock on the block's pin: divided by 2
from ``clk_a`` (func120) or ``clk_b`` (func90), and divided by 1 from ``scan_clk`` in shift.
The host arcs are exact only at the 4 fF load on ``cfg_clk_out`` that the constraints give.

The views carry no derate on their checks. Each Liberty view holds the latest arrival at every
output and its early copy (``_early``) the earliest, so a top reads the early copy for min analysis
(``read_liberty -min`` in OpenSTA). Both cannot sit in one file, because a Liberty reader keeps one
arc per pin pair and edge, and ``s_axi_rvalid`` shows the difference: in run r44 its latest
arrival at func90 SS is 570.8 ps and its earliest 466.3 ps (in run r34 the latest path started at
the cfg reset synchronizer and the earliest at the state register). Before the early copies
(release 1.0 to run r34) that port's earliest arrival came 124.6 ps late in the views.

``make views-compare`` times the views against the block's own timing: a setup and a hold limit on
two ports of each input interface and the latest and earliest arrival on two ports of each output
interface, in each mode at SS and FF (104 figures). On run r44's final database and its views,
the input setup limits come out up to 56.5 ps optimistic and the input hold limits up to 51.0 ps
optimistic (both ``link_data[15]``, shift at SS; the writer always takes the larger margin), the
earliest output arrivals 0.1 ps early to 9.1 ps late and the latest from 2.2 ps early to 9.6 ps
late. The largest hold figures lie on ports with over 400 ps of hold slack in the block; on
``scan_in[14]``, the compared port with the least (37.5 ps at SS), the view is 17.7 ps
optimistic. A hold margin of 55 ps across the block's boundary covers every compared figure of
r44 (on run r34's database the largest were 37.1 and 28.0 ps, on run r37's 46.3 and 37.4 ps,
which a margin of 40 ps covered); flat timing with ``lsr.v`` and ``lsr.spef`` needs none. The
forwarded clock's own arc is late only: the early latency of ``cfg_clk_out`` comes 14.4 to 24.5
ps late (run r44), which is optimistic for setup at the AXI master.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 16 34

   * - Clock
     - Dir
     - Source outside
     - Period
     - Clocks inside
   * - ``clk_a``
     - in
     - Display PLL A
     - 0.986 ns
     - The core in func120, its half of the mux
   * - ``clk_b``
     - in
     - Display PLL B
     - 1.314 ns
     - The core in func90, its half of the mux
   * - ``clk_link``
     - in
     - Link receiver
     - 2.222 ns
     - Link input register, FIFO write side
   * - ``scan_clk``
     - in
     - Tester
     - 10 ns
     - Every register while ``test_mode`` is 1
   * - ``cfg_clk_out``
     - out
     - The block's ``clk_cfg``
     - 1.972 ns (func120), 2.628 ns (func90), 10 ns (shift)
     - Nothing inside. It clocks the AXI master and the interrupt controller.

``clk_link`` is asynchronous to every other clock. ``clk_cfg`` is the core clock divided by 2
inside the block, and ``cfg_clk_out`` is ``clk_cfg`` forwarded to the south edge. No core clock
leaves the block, so the panel transmitter must be clocked from the same source that the block
selects (``clk_a`` in func120, ``clk_b`` in func90).

Clock structure
~~~~~~~~~~~~~~~

The flow builds every clock net itself, without the tree builder. ``clk_a``, ``clk_b`` and
``scan_clk`` enter at the clock group on the south edge, at the mouth of channel 2. Each of
``clk_a`` and ``clk_b`` meets one ``BUFx12f`` at its pin, which drives that source's gate and
synchronizers in the mux. The mux (gates, OR2 and the test select, which passes ``scan_clk``
when ``test_mode`` is 1) sits beside the pins, and its output is the root net of the core clock.

A ``BUFx24`` root drives a riser of about 100 um to the spine, and an H-shaped trunk carries
the clock to six taps, one in each column channel and two in the east region. Below each tap
every register is one half-tap, one branch and one clock gate (``ICGx5``) or level buffer down.
The taps are trimmed with ``BUFx4f`` cells to within 12 ps of each other at SS.

The divider's flop and its test select sit beside the mux's select, and both hang on the root
net. The cfg clock therefore starts at the root in every mode, and in shift ``scan_clk``
reaches the core and cfg registers through the same root. The cfg clock has a root, a repeater
and a tap of its own in the east region, with branches and gates as in the core.
``cfg_clk_out`` is driven through a level buffer below the cfg tree, like a register.

``clk_link`` enters at x 21.0 um on the south edge, and the link's test select sits at that
pin. ``scan_clk`` reaches it from the clock group through two ``BUFx12f`` repeaters along the
south edge. The link tap drives at most eight branches, which drive branches of their own down
to the copies of the 64 entry gates.

Port budgets (`Port budgets`_) count from the mean arrival of the clock over the block's
registers (``at_mean_arrival`` in the SDC), not from the clock pin. The block's own insertion
delay therefore lies outside them, and the chip's clock tree must balance against these
arrivals. Run r16's tree database (placement parasitics, clock wires estimated on M5, late
arrivals at SS with a 5% derate) gives these figures for the structure. The second column is
that database with the gates and pin buffers as the flow now builds them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run r16 tree database
     - As recorded
     - With ``ICGx5`` and pin buffers
     - Limit
   * - Insertion through the mux, latest core register, SS
     - 439.5 ps
     - 444.9 ps
     - 350 ps
   * - Insertion through the mux, FF
     - 309.4 ps
     -
     -
   * - Insertion to the latest cfg register, SS
     - 423.0 ps
     - 425.0 ps
     - 420 ps
   * - Core skew, SS
     - 78.3 ps
     - 79.5 ps
     - 80 ps
   * - Core skew, FF
     - 66.8 ps
     - 64.7 ps
     - 80 ps

func90 shares every cell after the OR2 with func120 and reads the same skew. Routed, on run
r44's final database with its SPEF: core insertion 384.7 ps at SS and 263.4 ps at FF (func90
386.4 and 264.7 ps), cfg insertion 387.4 / 268.6 ps, core skew 55.4 ps at SS and 47.9 ps at FF;
``cfg_clk_out`` reaches its pin 391.6 ps (rise) after ``clk_a`` at SS and 268.1 ps at FF at a
4 fF load (the views' figures, ``make views``).

Clock select
~~~~~~~~~~~~

``clk_sel`` at 0 selects ``clk_a`` and at 1 selects ``clk_b``. It is asynchronous and may change
at any time, also in the middle of a frame. Each source synchronizes it with two flip-flops of
its own clock. The running source's gate closes in a low phase, and the other source's gate
opens only after that source has seen the first one's request fall, through two flip-flops of
its own. Meanwhile the core clock, ``clk_cfg`` and ``cfg_clk_out`` stay low, and the pixel
output stops with them. The output carries only whole phases of ``clk_a`` or ``clk_b``.

Both sources must run throughout a switch. The handshake needs edges of the old source to close
its gate, so a switch away from a stopped source does not complete, and the core clock stays
stopped until the old source runs again.

The line in progress is stretched and the following lines run at the new rate. With the link
paced from ``SCAN_ROW``, the first 12 lines after a switch scan without a race flag (bench run
``test=switch``, run r44's gate simulations). Run r44's mode-switch simulation with the layout's
delays found the narrowest phases at the mux output to be 496.1 ps high and 489.9 ps low at SS
(limit 486.8 ps) and 492.5 and 493.5 ps at FF (limit 490.9 ps), over 36 switches each way.

Resets
------

The reset pins are active low, asserted asynchronously and released through a two-flop
synchronizer in each domain that they reset. The interface document (section Resets) gives
the effect of each reset at the ports and registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_link_n`` alone
     - Link FIFO (both sides) and the packer. Pairs are dropped until the next frame start.
       Scan, table and registers keep running.
   * - ``rst_core_n`` alone
     - Core domain, with the FIFO and the packer. The scan restarts at line 2,592, band
       selects and ready marks clear and ``STATUS.core_reset`` is set. The clocks keep
       running.
   * - ``rst_cfg_n`` alone
     - AXI slave and registers. The core domain keeps scanning. A ``TABLE`` write in flight
       may or may not reach the table and gets no response.
   * - ``rst_core_n`` and ``rst_cfg_n`` together
     - Power-on reset of both domains and of the clock mux and the divider. The core clock
       stops. ``clk_cfg`` and ``cfg_clk_out`` do not rise. They are low from the first core
       clock edge in the reset and keep their level where none comes.

``clk_a`` and ``clk_b`` must both run during a power-on reset, because each half of the mux
resets on its own clock. A reset must be held low for at least eight cycles of the slowest
clock that it resets, which 22 ns covers in both functional modes (80 ns in test mode).

When both pins rise together, the core clock starts at the seventh rising edge of the selected
source, the core domain leaves reset after two core clock edges, ``cfg_clk_out`` first rises at
the third core clock edge and the host domain leaves reset after two ``clk_cfg`` edges (the
fifth core clock edge). Until its clock has given one edge inside the reset, a register output
keeps its power-up value. During a power-on reset this holds for ``pix_*``, ``cfg_clk_out``, ``cfg_irq``,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``, so the chip must ignore them until
the reset ends. ``s_axi_bvalid`` and ``s_axi_rvalid`` are forced low by the reset itself.

The reset pins and ``clk_sel`` are bounded by ``set_max_delay`` of 0.986 ns from the pin, with
hold not timed. In run r15, recovery at SS passed by 638.5 ps (``rst_core_n``).

Port budgets
------------

The budget of a port is the delay outside the block, as the mode's SDC sets it. An input
budget is the latest (max) and earliest (min) arrival of the data at the pin after the
reference edge. An output budget is the time that the outside needs before the next edge
(max) and the hold that it needs after the edge (min). Uncertainty is 30 ps for setup on the
core clock, ``clk_a``, ``clk_b`` and ``scan_clk``, 60 ps on ``clk_cfg``, ``cfg_clk_out`` and
``clk_link``, and 8 ps for hold on every clock. The SDC drives the clock pins with BUFx4, other
inputs with BUFx2, and loads every output with 4 fF. The Liberty views leave the drivers out.

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 14 30

   * - Ports
     - Reference
     - func120 max / min
     - func90 max / min
     - Worst slack, run r15
   * - ``link_data[63:0]``
     - ``clk_link``, mean arrival over the block's registers
     - 1.000 / 0 ns
     - 1.000 / 0 ns
     - setup +814.0 ps (SS), hold +14.8 ps (FF)
   * - ``pix_*``
     - Core clock, mean arrival at the block's registers
     - 0.440 / 0 ns
     - 0.590 / 0 ns
     - setup +266.8 ps (func120, SS) and +444.8 ps (func90, SS), hold +50.9 ps (FF)
   * - ``s_axi_*`` inputs
     - ``cfg_clk_out`` at the block's pin
     - 0.986 / 0 ns
     - 1.314 / 0 ns
     - setup +486.4 ps (SS), hold +1.2 ps (FF, ``s_axi_wdata[31]``)
   * - ``s_axi_*`` outputs, ``cfg_irq``
     - ``cfg_clk_out`` at the block's pin
     - 0.986 / 0 ns
     - 1.314 / 0 ns
     - setup +561.9 ps (SS), hold +65.3 ps (FF)
   * - ``clk_sel``, ``rst_*_n``
     - asynchronous
     - bounded to 0.986 ns
     - bounded to 0.986 ns
     - recovery +638.5 ps (SS)

The host budgets are half the ``cfg_clk_out`` period, so the AXI master, clocked by
``cfg_clk_out``, and the wires to it have half a cycle each way. In shift mode every data port
is timed against ``scan_clk`` at 5.000 / 0 ns (`Test`_). The slacks are those of run r15's
sign-off timer with its final SPEF, from the tree builder's clocks. In both functional modes
every port met its budget at SS, TT and FF in that run.

Pin order
---------

``flow/pins.tcl`` places every pin except the scan pins from ``flow/pin_order.cfg``, and the pin
placer puts the scan pins on the south edge after the chains are stitched. The view
``lsr_pins.csv`` lists every signal pin of the final database by edge, in order from the south
or west end, with its direction, layer and centre. It holds 64 pins on the west edge, 33 on the
east edge, 158 on the south edge and none on the north edge. Signal pins are 0.24 um deep. The
fixed groups below come from the pin order file, and the scan pin positions from run r15.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Layer
     - Pins in order
   * - West
     - M4
     - ``link_data[0]`` to ``link_data[63]`` from south to north, 0.288 um pitch, centred at
       mid-height (y 92.46 to 110.60 um)
   * - East
     - M4
     - ``pix_data[0]`` to ``pix_data[29]``, ``pix_de``, ``pix_hsync``, ``pix_vsync`` from south
       to north, 0.288 um pitch, centred at mid-height (y 96.92 to 106.14 um)
   * - South
     - M5
     - ``clk_link``, ``rst_link_n`` at x 21.0 and 23.0 um. The clock group at channel 2's
       mouth, 1.92 um pitch from x 272.5 to 284.0 um: ``clk_sel``, ``clk_a``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``clk_b``, ``rst_core_n``. The host group, 0.384 um pitch
       from x 441.0 to 485.5 um: ``cfg_clk_out``, ``rst_cfg_n``, then the write address,
       write data, write response, read address and read data channels (valid, ready, then
       the buses from bit 0), and ``cfg_irq``. The scan pins lie between x 80 and 467 um,
       ``scan_out[15:0]`` together at x 108.8 to 153.5 um and ``scan_in`` spread along the
       edge, with ``scan_in[8]`` and ``scan_in[9]`` inside the clock group and ``scan_in[15]``
       inside the host group.
   * - North
     -
     - none

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its grid has M1 and M2 rails
along the cell rows, straps on M5 (0.12 um), M6 (0.288 um) and M7 (0.544 um), and the pins on M8
and M9. The macros carry their supply on M4 and connect to the M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Layer
     - Width
     - Pitch
     - Pin shapes
   * - M8
     - 1.6 um
     - 21.6 um
     - Horizontal, the width of the core: ``VSS`` at y 6.48 + 21.6k um (10), ``VDD`` 3.2 um
       above each, up to y 182.48 um (9)
   * - M9
     - 1.6 um
     - 21.6 um
     - Vertical, the height of the core: ``VSS`` at x 9.18 + 21.6k um (23), ``VDD`` 3.2 um
       east of each, up to x 487.58 um (23)

Because M1 to M7 are obstructed over the block and M8 and M9 hold only these straps, the
chip's supply must land on them from above or join them at the block's edge. The sign-off's IR analysis feeds each net at its
23 M9 shapes.

The specification and the sign-off's limits give the block 3% of the 0.63 V supply, 18.9 mV on
each rail, measured from its own M9 pins at the workload's power. The drop of the chip's grid
above the pins adds to it and is the chip's to budget. Run r44's sign-off found 8.0 mV on
``VDD`` and 5.8 mV on ``VSS`` (static, ideal supplies at the M9 shapes, TT at 0.70 V, func120
workload), which it reports as 1.15% and 0.83% of 0.70 V. Both worst points lie at the first
coefficient table macro in the north-east corner (x 495.1 um). The block therefore uses 8.0 mV of
its 18.9 mV share and leaves 10.9 mV. Run r44's power is 97.15 mW at TT on the workload, 82.0 mW
of it in the macros and 7.6 mW in the clock network. Power and IR drop are estimates
(typical-only SRAM views).

Test
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Use
   * - ``test_mode``
     - in
     - Static. At 1, ``scan_clk`` clocks the core, link and cfg domains, and the divider is
       bypassed, so ``cfg_clk_out`` carries ``scan_clk``.
   * - ``scan_clk``
     - in
     - 100 MHz test clock, held low outside test mode
   * - ``scan_en``
     - in
     - Shift enable of every scan flip-flop and test enable of every clock gate. Held low
       outside test mode.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs, held low outside test mode
   * - ``scan_out[15:0]``
     - out
     - Chain outputs, each gated by ``scan_en`` and therefore 0 whenever ``scan_en`` is 0

Shift runs with ``test_mode`` and ``scan_en`` at 1 and the reset pins high. The reset
synchronizers, the data synchronizers and the flip-flops of the clock mux and the divider are
not on the chains. Every other register is a mux-scan flip-flop (``SDFH``, output ``QN``), so
a chain of odd length gives out the complement of what was shifted in. Capture with
``scan_en`` at 0 in test mode is not constrained by any of the three modes. In it the block
runs as in the functional modes, clocked by ``scan_clk``, with ``clk_cfg`` equal to the core
clock.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Each chain stays in one clock domain. The
view ``lsr_scan_chains.tsv`` lists every chain as stitched. The stitch step of run r44 wrote these
lengths:

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Chains
     - Domain
     - Flip-flops
     - Output inverted
   * - 0, 1, 2, 6, 10, 11, 12, 13, 14
     - core
     - 714 (chains 0, 10), 715
     - every chain but 0 and 10
   * - 3, 4, 5, 7, 8, 9
     - link
     - 674, 675 (chain 9)
     - chain 9
   * - 15
     - cfg
     - 191
     - yes

That is 10,669 scan flip-flops. A full load takes 715 ``scan_clk`` cycles (7.15 us). The
shift simulation on run r44's final netlist shifted a pattern through all 16 chains as described
(779 cycles).

In shift, the core and cfg registers take ``scan_clk`` through the same root and trunk, so
their port registers lie within the cfg clock's lead over the core (about 90 ps at SS, where
the divider's flop is bypassed) of each other. The link registers take it through the two
repeaters and the link tap. The flow repairs shift hold after the tree and in its ECO, and run
r44 meets shift setup and hold at every corner (hold +10.0 ps at FF).

Open items
----------

The block is not signed off. The one own check that run r44 misses stands in ``signoff/pending``
with its figure, run and cause, and the weaknesses of the flow, the clock structure and the views
are listed in the known weaknesses document (sections Clock structure, Hold, and Checks and
views). These bear on the chip:

- The insertion through the mux misses its limit: 384.7 ps at SS in run r44 (400.5 ps in run
  r37, 472.1 ps in run r34; limit 350 ps). The insertion to the cfg registers, 387.4 ps, is
  within its limit of 420 ps. The chip's clock tree must balance against the block's arrivals,
  not against these limits.
- Routed, the structure passes sign-off's clock slew, port skew and tree checks (run r44). Its
  setup and hold items, the ports' among them, pass in every mode and corner, and so do slew
  and capacitance; power (97.15 mW) and IR drop (1.15%) pass as estimates. The port slacks
  above that name run r15 were not measured again.
- Hold across the block's boundary must be timed flat, or with the views' margin (`Hand-off
  views`_).
