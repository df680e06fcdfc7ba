r10: the committed RTL from synthesis, and hold chains that crowd the banks' pin edges
====================================================================================

Run r10 rebuilds the flow from synthesis for commit 0009b9d (RTL of commit 5867cf1, with the
AXI responses held low in reset), eight threads a stage, fourteen for routing. Placement and the
tree step ran as in run r09.

Hold repair after the tree (``flow/hold_repair.tcl``, func120 at FF)::

   hold_repair: func120 at fast before: hold -105.2 ps, TNS -63652.3 ps
   [INFO RSZ-0046] Found 3275 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6486 hold buffers.
   hold_repair: func120 at fast after: hold 10.0 ps

(r09: -72.0 ps, TNS -20.0 ns, 2,344 endpoints, 4,280 buffers.)

Global routing
--------------

With 0.45 of M2 and 0.35 of M3 kept back (the setting that a global route of r09's tree
database had passed without overflow), the extra iterations went slowly, two to seven minutes
each, and the congestion reports counted gcells with overflow::

   after  5 extra iterations   913
   after 10                    425
   after 15                    375
   after 20                    255   (stopped, 75 minutes into the step)

A second global route of the same database with 0.25 on M2 (0.35 on M3) ran beside it: 558
after five, 185 after ten, 155 after fifteen; it was stopped too. In both, nearly every gcell
with overflow was horizontal and lay at the left edges of the banks (x near 190, 290 and 380 um,
y 100 to 160 um), where their pins are.

Cause
-----

The instances named ``hold*`` in the database after hold repair (9,124 of them, against the 6,486
that the repair reports inserting; the difference was not traced) were counted by place: 3,258
of them lay in one 40 x 40 um window (x 360 to 400 um, y 160 to 200 um), in chains ending at the
write-data inputs of column 3's banks. Hold at FF before the repair (``hold_probe``, placement
parasitics, clock wires on M5) had 2,193 failing endpoints; 1,105 of them were
``write_slot[*].held_data[*]`` to a bank's ``wd_in``. The worst, -76.1 ps, to
``store[3].store_column.bank_slice[2].sram.macro/wd_in[248]``: the register's clock arrived at
344.7 ps, the bank's at 425.3 ps, and the bank wants 50 ps of hold.

The bank's gate took its clock from ``clkbuf_leaf_5_clk_core``, a leaf buffer below a chain of
sixteen delay buffers (``delaybuf_148`` to ``delaybuf_163``). ``flow/macro_clocks.tcl`` moves a
macro gate ahead of its delay buffers only while its driver is itself a delay buffer, so it left
this gate where it was; in run r09 the gates' drivers were the delay buffers themselves, and the
banks led their registers.

Change: ``flow/macro_clocks.tcl`` now walks up through every buffer to the root and connects the
gate to the net ahead of the topmost delay buffer. The tree step, hold repair and global routing
run again as run r11.
