r11: macro gates ahead of every delay buffer; overflow at the banks' pin edges
==============================================================================

Run r11 takes run r10's placement and runs the tree step again with ``flow/macro_clocks.tcl``
walking up through every buffer (record ``r10-hold-chains.rst``): 18 macro gates, 294 buffers
bypassed (r10: 65), 24 delay buffers without loads removed.

Hold repair after the tree, func120 at FF::

   hold_repair: func120 at fast before: hold -110.6 ps, TNS -20370.8 ps
   [INFO RSZ-0046] Found 1972 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2700 hold buffers.
   hold_repair: func120 at fast after: hold 10.0 ps

(r10: TNS -63.7 ns, 3,275 endpoints, 6,486 buffers.)

Clock check (``make clock-check``, tree database, placement parasitics, func120):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core skew, late / early
     - 381.9 / 328.9 ps
     - 273.2 / 234.9 ps
     - 80 ps
   * - core insertion
     - 786.0 ps (``packer.pair[41]``)
     - 559.1 ps
     - 350 ps
   * - cfg insertion
     - 556.4 ps
     - 337.3 ps
     - 420 ps
   * - SLVT share
     - 9.92%
     -
     - 25% at most

The banks' clock pins now arrive at 352 to 404 ps at SS, ahead of every register; the latest
register, ``packer.pair[41]``, at 786 ps. Stage timer after the hold repair (placement
parasitics, the platform's wire values, func120 at SS): setup -108.3 ps (TNS -1.29 ns), worst at
the enable of ``coef_table.copy[0].macro_gate.icg``, whose clock now comes earlier, then
-56.9 ps at ``store[1].store_column.chain_register.port_register[2].word[192]``.

Global routing of the tree database
-----------------------------------

Gcells with overflow in the congestion reports after 5, 10, 15 and 20 extra iterations; each
run stopped by hand (the extra iterations took two to four minutes each):

.. list-table::
   :header-rows: 1

   * - Capacity kept back (M2 / M3 / M4 / M5-M7)
     - 5
     - 10
     - 15
     - 20
   * - 0.25 / 0.35 / 0.15 / 0.15 (flow's run)
     - 520
     - 181
     - 166
     - 107
   * - 0.25 / 0.25 / 0.15 / 0.15
     - 394
     - 97
     - 69
     - (stopped)
   * - 0.25 / 0.25 / 0.05 / 0.15
     - 253
     - 69
     - 67
     - 34 (44 after 25)

The run with 0.05 on M4 went on to its thirtieth extra iteration (84 minutes of global routing)
and ended with overflow in 153 track units (M5 73, M6 26, M7 29, M3 14, M4 8, M2 3), 28.8% of
the resources and 2,099,935 um of wire; the flow's step then stopped on the incremental global
route at its end (GRT-0116, global routing finished with congestion), which does not take
``-allow_congestion``, so no database was written. Run r09's global route of run r08's placement
had needed 1,724,843 um. Detailed placement of run r10 (the placement r11 uses) ended at a
legalized HPWL of 1,519,275 um, run r08's at 1,374,889 um: the same configuration on a netlist
that differs only by the AXI reset gating placed 10.5% longer.

The congestion judge (``scripts/congestion_judge.tcl``, thirty extra iterations, the flow's layer
settings, clock nets as they stand) on run r10's placed database, before the tree: no overflow,
25.7% of the resources, 1,852,140 um of wire; on run r08's placed database (session before,
0.25 on M2 and M3): no overflow, 1,648,127 um. From placement to the routed tree database the wire
grew by 5% in run r09 (1.65 to 1.72 million um) and by 13% in run r11 (1.85 to 2.10 million um).

Nearly all of the overflow after twenty iterations is horizontal, one track over, at the left edges of the banks at x = 193 and
287 um (the pin edges that face a channel of registers), y 115 to 160 um. The setting with 0.05
on M4 is now the flow's (``flow/grt_layers.tcl``). The overflow does not clear by iterating;
the next change is to the placement: its length, and the registers beside the pin edges (run r12).
