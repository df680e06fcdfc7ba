r28: touch-up rounds after the reroute, probe on run r27's database
===================================================================

Run r28 is a probe in a scratch folder (05:43 to 06:11 UTC on 2026-12-25, 8 threads) on run
r27's ECO result after its swap round (``5_route_eco_swap1_func120_slow.odb``, the database that
r27's finishing steps started from). It tests what commit 6362649 then made a part of the ECO:
repair rounds against a SPEF of the rerouted block, and a detailed route of the nets that they
changed alone, every other wire kept.

Sessions (``flow/eco.tcl`` of commit ee9b69d, the ECO's own sessions, and a probe script for the
route of the changed nets that ``ECO_KIND=patch`` now does), in the ECO's own lines::

    eco: func120 slow extracted from .../5_route_eco_swap1_func120_slow.odb: setup -3.1 ps (TNS -3.1 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 20 pins, capacitance over at 1 pins
    eco: func120 slow after repair_design: setup -3.1 ps (TNS -3.1 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 1 pins, capacitance over at 0 pins
    eco: slew split: 1 buffers
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup 1.4 ps (TNS 0.0 ps), hold 30.9 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: 13 cells new or resized
    eco: func120 fast before: setup 179.4 ps (TNS 0.0 ps), hold -36.5 ps (TNS -54.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: 48 cells new or resized
    eco: shift fast before: setup 786.2 ps (TNS 0.0 ps), hold 6.7 ps (TNS 0.0 ps), slew over at 0 pins, capacitance over at 0 pins
    eco: 6 cells new or resized

The three rounds changed 133 nets. Their detailed route, with the 131 nets that had no wire left
to route and every other wire kept, took 15 minutes: 334 violations after the first iteration,
then 23, 5 and 0, and no pin without access point (DRT-1231 had stopped such routes on the
databases of runs r18 and r23, records r19 and r25). Extracted again:

.. list-table::
   :header-rows: 1

   * - Session (ECO's timer, routed SPEF)
     - Before the rounds (r27)
     - After the rounds and their route
   * - func120 at SS
     - setup -3.1 ps, slew over at 20 pins, capacitance over at 1 pin
     - setup -3.5 ps (TNS -5.3 ps), slew over at 0 pins, capacitance over at 0 pins
   * - func120 at FF
     - hold +10.0 ps or more (sign-off +4.0 ps)
     - hold +10.0 ps
   * - shift at FF
     - hold +6.7 ps
     - hold -1.2 ps

The setup round read +1.4 ps with its new nets timed without wires, and the route gave -3.5 ps on
the same path (bank 2 of column 2 to ``race_guard.port[1].word[92]``; its bank clock arrives 82 ps
after the capturing register's, record r27): the repair cannot close that path with the clock as
it is. The worst shift hold path after the route, ``regs.host_wdata[31]`` to the coefficient
table's ``wd_in[63]`` (-0.07 ps in a probe session without sign-off's SDC helper), runs on nets
whose extracted capacitance did not change by more than 0.3 fF. A report of that path before and
after the route (``report_checks -through`` its ``wd_in[63]`` pin, shift at FF, each database with
its own SPEF, 07:45 UTC) shows the cause on the launching side: the route also rerouted the cfg
clock's root net, ``clk_cfg_root`` to ``clk_cfg_repeater`` (21.7 to 17.2 fF, 43.0 to 33.8 ps of
wire), which no repair had changed, so the cfg registers were clocked 10 ps earlier and the slack
fell from +11.2 to -0.07 ps. No sign-off ran on this database.
