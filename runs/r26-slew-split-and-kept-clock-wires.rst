r26: the ECO of ee9b69d on release 1.0's routed database
========================================================

Run r26 ran the timing ECO of commit ee9b69d (``flow/eco.tcl``) on run r23's routed database
before its ECO (``5_route_pre_eco.odb``), in a scratch folder, 14 threads, 01:50 to 02:30 UTC on
2026-12-25. It tests two changes:

* the reroute keeps the wires of the clock nets (signal type CLOCK: every net that reaches a
  register's or a bank's clock pin) and destroys the other signal wires, then routes those again
  from their guides;
* after ``repair_design`` the design round reads ``report_check_types -max_slew -violators`` and
  puts one buffer (``slew_split``) halfway between the driver and the centroid of the load pins
  still over the limit.

Cause of the slew misses (probe on r23's final database with its SS SPEF): the 92 pins over the
limit in release 1.0's sign-off all sit on long nets (half-perimeter 64 to 181 um) from strong
drivers. The worst, ``place33682/A``, read 505.9 ps on a 181.7 um net whose BUFx3 driver switches
in 155 ps; the extracted resistance of the net, 5.6 kOhm, matches the platform's estimate of
31 Ohm per um, so the misses come from the wire, not from the extraction. About 40 of them are
scan-enable pins of the word-gate clock-gate clones, on 118 to 179 um nets from BUFx16f drivers
that switch in 24 to 32 ps. ``repair_design``'s model leaves all of them.

ECO log figures (the log was on a scratch folder that did not survive the machine's replacement;
these figures were taken from it during the run):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - design round, slew over the limit (SS)
     - 278 pins before, 129 after ``repair_design``, 22 after 48 ``slew_split`` buffers
   * - design round, setup after ``repair_timing``
     - -4.8 ps
   * - hold round, func120 at FF
     - -62.1 ps before, +10 ps after (672 cells)
   * - hold round, shift at FF (SPEF read before the SDC)
     - -36.4 ps before, +10 ps after (85 cells)
   * - reroute
     - ``wires of 64906 signal nets removed, 1853 clock nets keep theirs``; detailed routing
       28,872 violations in the first iteration, 0 at the end (about 25 min)
   * - after the reroute (SS SPEF of the rerouted database)
     - setup -46.5 ps, hold at SS +28.0 ps, slew over the limit at 15 pins (r23: 84 before its
       reroute, 92 in sign-off), capacitance over at 1 pin
   * - swap round
     - 88 cells, setup +11.4 ps, SLVT share 9.20%

What was not done: the finishing steps and GDS of this database were written in a second
scratch checkout, and the sign-off subset (slack, electrical, clocks, drc, routing, goals) and the
own clock check on it were started but cut off when the machine was replaced; none of them gave a
result. The figures above are the ECO's timer, not sign-off's. The full effect is measured by the
next clean run of the same commit.
