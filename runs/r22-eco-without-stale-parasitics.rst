r22: the ECO without stale parasitics, on run r20's routed database
===================================================================

Run r22 runs the ECO of commit 949750c on a scratch copy of run r20's routed database before
its ECO (the database that run r21 started from), with ten threads a session (21:08 to 22:07 UTC,
the reroute 36 min beside other runs), then the finishing steps, ``signoff run --only
slack,electrical,clocks,routing`` and the own clock check (``make final-clock-check``) in a copy
of r20's build folder. The tree step and the hold repair after it are r20's: the change to
``flow/hold_repair.tcl`` of commit 20cc090 is not in this run.

Cause found before the run
--------------------------

Run r21 left -38.5 ps of hold at FF on ``store[1].store_column.write_slot[1].held_data[195]`` to
``store[1].store_column.bank_slice[2].sram.macro/wd_in[195]``. The path read with the FF views and
the SPEFs (``report_checks -path_delay min -format full_clock_expanded``):

- on the routed database before the ECO, the register's QN drove 28.1 fF at 149.8 ps of slew, and
  the path met hold by +33.0 ps;
- the ECO's first session (slew and setup at SS) buffered that net's load away, leaving 4.2 fF;
- the hold session at FF read the extraction's SPEF again, whose parasitics for that net were
  those of its old wire (28.1 fF), so it saw +33.0 ps and added nothing;
- on r21's final database the path has no hold buffer: QN 4.4 fF, 36.1 ps, slack -38.5 ps.

With the net's parasitics estimated again the probe read -40.4 ps; without any wire, -54.1 ps.

What changed (commits 547b452, 949750c)
---------------------------------------

- Each repair session after the first reads the extraction's SPEF without the nets that earlier
  sessions changed (``flow/spef_drop_nets.py``); those nets are timed without wires, like the
  nets that the session itself makes. A first trial (547b452) gave every net the placement
  estimate and then estimated the changed nets again; its first session stopped in
  ``repair_timing -setup`` with ``[ERROR GRT-0703] No segment was found in the routing that
  connects to the pin position.`` That approach was dropped without finding the cause.
- The slew repair lifts ``scan_en``'s case analysis (it left the scan-enable tree over the limit
  in r21).
- A second slew pass and hold passes at FF follow the first hold rounds.

What the ECO did
----------------

From the sessions' own lines::

    eco: func120 slow before: setup -161.7 ps (TNS -1812.1 ps), hold 8.1 ps (TNS 0.0 ps), slew over at 337 pins, capacitance over at 0 pins
    [INFO RSZ-0038] Inserted 82 buffers in 112 nets.
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup 0.2 ps (TNS 0.0 ps), hold 8.1 ps (TNS 0.0 ps), slew over at 130 pins, capacitance over at 0 pins
    spef_drop_nets: 179 of 67728 nets dropped (264 listed, 85 not in the SPEF: new nets, or removed)
    eco: func120 fast before: setup 242.5 ps (TNS 0.0 ps), hold -54.0 ps (TNS -829.8 ps), slew over at 82 pins, capacitance over at 0 pins
    [INFO RSZ-0032] Inserted 657 hold buffers.
    eco: shift fast before: setup 792.3 ps (TNS 0.0 ps), hold -36.8 ps (TNS -525.2 ps), slew over at 82 pins, capacitance over at 0 pins
    [INFO RSZ-0032] Inserted 89 hold buffers.
    eco: func120 slow after design (parasitics of the nets it changed are estimates): setup 5.3 ps (TNS 0.0 ps), hold 30.7 ps (TNS 0.0 ps), slew over at 81 pins, capacitance over at 0 pins
    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -60.0 ps (TNS -158.3 ps), hold 30.6 ps (TNS 0.0 ps), slew over at 102 pins, capacitance over at 0 pins
    eco: round 1, 15 failing endpoints, 79 cells swapped, setup 5.9 ps

The fast hold session now starts from -54.0 ps (r21: -43.2 ps, since the buffered nets kept their
old wires' load). The second slew pass changed nothing, and the second hold passes added 3 cells.
The reroute ended with 0 violations.

Sign-off on the result
----------------------

``SIGNOFF PARTIAL lsr (not signed off): 2 passed; open: slack, electrical`` (``routing`` and
``clocks`` pass).

- Setup: met in every mode and corner (+5.9 ps at SS by the ECO's last session).
- Hold: ``-0.00849 ns, store[1].store_column.address[0]$_DFF_P_/QN to
  store[1].store_column.bank_slice[2].sram.macro/addr_in[0]; 1 of 27354 endpoints miss`` at FF in
  func120 and func90; in shift 2 endpoints (13.0 ps in all). Hold passes at SS and TT in every
  mode. r21: -38.5 ps at FF (6 and 7 endpoints), -2.2 ps at TT.
- Slew: 102 pins at SS (worst ``place33682/A`` 0.5056 ns), 60 at TT, 59 at FF (r21: 125, 72, 96);
  capacitance passes.

Own clock check with the flow's SPEF (``check_clocks.py``): core skew 125.8 ps at SS and 112.0 ps
at FF in func120 (r20: 110.3 and 112.3 ps), core insertion 497.1 ps at SS and 365.5 ps at FF,
cfg insertion 470.0 ps at SS and 339.9 ps at FF; func90 500.4 / 473.3 ps at SS. SLVT 9.21%.

Slew: on the database after the first session, the pins still over the limit were long two-pin
nets on M2 and M3 and the scan-enable tree, which ``repair_design`` left alone (``place33682/A``
506 ps behind a BUFx3 182 um away; ``wire34449/A`` on the scan-enable tree 407.9 ps although its
case analysis was lifted). ``repair_design -max_wire_length 120`` on the same database inserted
1,421 buffers and left 106 pins over by the ECO's timer, and its session was stopped after 25
minutes in its incremental global route; it is not in the flow.

The hold miss left is one bank address path whose wires the reroute changed; no repair follows
the reroute except the swaps.
