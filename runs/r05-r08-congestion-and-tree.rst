r05 to r08: routing congestion, the macro and root clocks, hold by mode
=====================================================================

Runs r03 and r04 stopped in global routing. These runs find the causes of the overflow and of
the hold repair that outgrew its limit, and run r08 takes the result through routing. A congestion "judge"
below is a global route of a placed database (``scripts/congestion_judge.tcl``, clock nets
still unbuffered); r05 to r07 were judged with the platform's adjustment of 0.25 on every
layer, r08 with the flow's present settings.

r05: the columns' OR trees
--------------------------

Global routing of r04 overflowed at the mouths of channels 1 and 2, in bank read data and chain
nets. The read data's loads, measured on the r04 tree database (median x of each bank's
``read_data`` loads, um)::

   column 0 banks: 186-188   column 1 banks: 188      (column 1's channel: 171.75 to 195.75)
   column 2 banks: 274-275   column 3 banks: 275-277  (column 2's channel: 266.25 to 290.25)

Synthesis had merged each pair of chain stages into one OR tree, so columns 0 and 3 carried
their read data to the neighbouring channel. ``(* keep *)`` on ``column_word``
(rtl/lsr_store_column.sv) keeps them apart; on r05's placement every column's read data is
consumed in its own channel (medians 95, 205, 278, 353 um). The cells grew from 6,917 to
7,079 um2, and the outline to 502.36 x 200.88 um. The bench passes as before (9 of 9 runs,
786.6 Mpixel/s).

Judge on r05's placement, platform adjustment 0.25: 949 overflowing gcells after five extra
iterations, 233 after ten, now all beside column 1's chain register (x 175 to 200 um) with
the link FIFO and the packer, which the placer had drawn into the spine over columns 0 and 1.

r05 tree step: hold repair stopped at 13,323 buffers (RSZ-0060) with 4,397 endpoints failing
at the start (-280 ps, TNS -80.6 ns).

r06 and r07: placement regions (dropped)
----------------------------------------

The specification's west and east regions were given to the placers. Members added to a
region alone were ignored (r06's placement was that of r05); with a group (r07) global
placement honoured them, but detailed placement keeps non-members out of a region and failed
on 3,066 cells (DPL-0036). With the regions removed before legalization, the judge on r07's
placement overflowed in 44,870 gcells: each region's units stood in a narrow strip against
its inner edge (read mux of the link FIFO, race guard and sampler). The regions were removed
from the flow.

Clock tree trials on r05's placement
------------------------------------

Tree builds outside the flow on r05's placement (the tree step's commands, slow corner),
measured with ``scripts/check_clocks.py`` and the stage timer at FF with the flow's SDC and M5
clock wires:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold endpoints failing at FF
     - Write-data inputs failing (worst)
     - Core insertion SS (ps)
     - cfg insertion SS (ps)
   * - ICGs to SLVT, ICGx5 before macros
     - 7,328
     - 4,658 (-44.2 ps)
     - 620.6
     - 641.0
   * - and macro gates clocked ahead of their delay buffers
     - 3,206
     - 714 (-26.8 ps)
     - 620.6
     - 641.0
   * - and the two selects firm beside the OR gate
     - 3,649
     - 1,104 (-27.2 ps)
     - 616.5
     - 532.5

A bank's pin had come 54 ps after the registers that write it: the builder padded the
macro gates' branches with four delay buffers. Moving a macro gate beside its writing
registers' gate instead made it drive 100 um of wire and was worse (10,677 endpoints).

r08: routability-driven placement, hold by mode
-----------------------------------------------

``GPL_ROUTABILITY_DRIVEN = 1``, and global routing keeps 0.25 on M2 and M3 and 0.15 on M4 to
M7 (``flow/grt_layers.tcl``). The same adjustment alone on r05's placement left 64
overflowing gcells after ten extra iterations; on r08's placement the judge routed with **no
overflow** (23.2% of the resources used). The placed picture shows the link FIFO in the west
region and the east units in the east region without any region constraint.

Checks on r08's placement: ``scripts/check_placed.tcl`` PASS, ``scripts/check_floorplan.py``
PASS, ``signoff run --early`` lock, placement, constrained, exceptions and sdc PASS.

Tree step: 63 delay buffers bypassed before the 18 macro gates, chain leaf changes 6,870
before ordering and 1,689 after. Hold repair after the tree (``flow/hold_repair.tcl``, fast
corner alone, a session per mode)::

   hold_repair: func120 at fast before: hold -72.0 ps, TNS -19996.2 ps
   [INFO RSZ-0032] Inserted 4280 hold buffers.
   hold_repair: func120 at fast after: hold 10.0 ps
   hold_repair: shift at fast before: hold -503.7 ps, TNS -21958.3 ps
   [INFO RSZ-0032] Inserted 2232 hold buffers.
   hold_repair: shift at fast after: hold 10.1 ps

On r07's tree the same repair took 2,081 and 2,041 buffers. Clock figures on r08's tree
database, placement parasitics, func120 (``scripts/check_clocks.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Core skew, late / early (ps)
     - 243.9 / 208.9
     - 189.7 / 164.5
     - 80
   * - Core insertion (ps)
     - 611.2
     - 423.9
     - 350
   * - cfg insertion (ps)
     - 518.3
     - 314.6
     - 420
   * - SLVT share
     - 9.49%
     - 9.49%
     - 25%

The earliest core sinks are now the bank clock pins (367.3 ps at SS), the latest the column 1
chain register (611.2 ps): the bypass puts the macros' pins well ahead of the registers, more
than the 30 ps the specification allows, which is most of the skew.

The shift pass put its 2,232 buffers on the functional inputs of the cfg registers (first
endpoint ``axi_slave.state[3]/D`` at -503.7 ps), which shift mode does not use. Chains of up to
80 buffers then cost func120 2.2 ns of setup at SS on the tree database
(``coef_table.host_ack`` to ``regs.access_rdata[4]``: -2,176 ps, TNS -85.4 ns, stage timer with
placement parasitics). Routing was stopped in its global route, and the flow now repairs hold
in func120 alone (run r09).
The placed picture of run r08 is `r08-placed.png`.
