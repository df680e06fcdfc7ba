r25: a hold round after the reroute on release 1.0's database (stopped)
=======================================================================

Run r25 repeats run r24's probe on run r23's ECO result (scratch folder, 00:05 to 00:26 UTC beside
other runs), with the ECO's repair sessions reading sign-off's FF SPEF of r23's final database:

1. func120 at FF (``flow/eco.tcl`` of release 1.0, SDC read before the SPEF): ``hold 6.8 ps``
   before, 27 hold buffers to reach the 10 ps margin.
2. shift at FF. With the SDC read before the SPEF, the session read ``hold 8.5 ps`` where sign-off
   read -12.1 ps. With the SPEF read first (commit 0a5a058): ``eco: shift fast before: setup
   786.7 ps (TNS 0.0 ps), hold -15.8 ps (TNS -215.9 ps)`` (sign-off: -12.1 ps, 152 ps in all; the
   nets changed by step 1 are timed without wires here), and 42 hold buffers took it to +10.0 ps
   by the ECO's timer. This confirms the cause of r23's shift miss.
3. ``detailed_route`` of the changed nets with the 379 scan-enable nets' wires removed as well:
   6,672 and then 495 violations, and then ``[ERROR DRT-1231] Pin
   store\[1\].store_column.chain_register.port_register\[1\].word\[113\]$_DFF_P_/SI does not have
   access point``, a scan-input pin of a register that neither repair had touched.

4. The same route again (00:28 to 00:42 UTC, 14 threads) with that pin's net (``_03845_``) also
   freed: 6,674 and 491 violations, then ``[ERROR DRT-1231] Pin
   link_fifo.entry\[8\].pair\[26\]$_DFF_P_/D does not have access point``, another untouched
   register's data pin.

The run was stopped there; no sign-off ran on it. Rerouting part of the block fails on pins of
untouched nets at varying places (a scan-enable pin on r18's and r22's databases, a scan-input pin
here), and freeing each reported net in turn did not converge in two tries; the hold round after the
reroute needs another way to route its changes (a second whole reroute, or held wires), and is
not in the flow.
