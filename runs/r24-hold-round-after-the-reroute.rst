r24: a hold round after the ECO's reroute, on run r22's database
=================================================================

Run r24 tries what the ECO lacks: a hold repair on the rerouted and extracted block, followed by a
detailed route of the changed nets alone. It starts from run r22's ECO result (scratch folder) and
ran beside other runs (23:00 to 23:46 UTC for the route), with probe scripts, not with the
committed flow:

1. ``flow/eco.tcl``'s repair session, ``hold`` in func120 at FF, against sign-off's FF SPEF of
   r22's final database: ``eco: func120 fast before: ... hold -8.5 ps (TNS -8.5 ps)`` (sign-off
   read -8.49 ps on the same path), ``[INFO RSZ-0032] Inserted 43 hold buffers.``
2. ``detailed_route`` on that database, every other wire kept. The first try stopped 40% into
   the first iteration: ``[ERROR DRT-1231] Pin sampler.channel\[1\].stage10_row\[0\]\[26\]$_DFF_P_/SE
   does not have access point``, a scan-enable pin of a register that the repair had not
   touched, as on run r18's database. The second try also removed the wires of the 384 nets that
   drive scan-enable pins: 6,681, 537, 169 and 0 violations after the four iterations, in 42 min
   at five threads.
3. The finishing steps and ``signoff run --only slack,electrical,routing,drc``.

Result: ``SIGNOFF PARTIAL``, ``routing`` and ``drc`` pass. Setup stays met in every mode and corner. Hold in func120 and func90 is met at
every corner (r22: -8.5 ps at FF); in shift ``-0.003705 ns, s_axi_wstrb[2] to
axi_slave.access_wstrb[2]$_SDFFE_PP0P_/D; 1 of 27385 endpoints miss`` at FF, a mode that this
probe did not repair. Slew 94 / 53 / 52 pins at SS / TT / FF (r22: 102 / 60 / 59); capacitance
passes.

So a hold round after the reroute, with the scan-enable nets routed again beside the changed
nets, closes the hold that the reroute leaves, at the cost of a second detailed route. It is not
yet a stage of the flow.
