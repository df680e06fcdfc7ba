r38: the corrected RTL built from a clean checkout
==================================================

Run r38 is ``make signoff SIGNOFF_ARGS=--record`` of commit 0f714dc in a fresh clone with an empty
build folder and an empty home (started 04:56 UTC on 2026-12-26, fifteen cores). It carries the
RTL changes below, and it is the first run of the tree step with the trunk buffers joined to the
supply nets (commit 7621f0e) and of global routing that routes the trunk again (commit 1465016)
from synthesis on. Routing and the ECO ran at fourteen threads as pinned; a mutant check of the
bench (about five minutes) shared the machine at 07:44.

RTL changes
-----------

Each answers a bench run that fails on the RTL before it (commit 7fba1b5) and passes after:

- ``test=poweron``: at power-on, and after any overlap of ``rst_core_n`` and ``rst_cfg_n`` in which
  the core leaves reset first, the core domain took the host registers' values from before the
  reset (a ``SCAN_JUMP`` request, a ``TABLE`` write), because those registers are reset only on
  ``clk_cfg`` edges. On the old RTL: ``SCAN_ROW reads 100, expected 2593`` and ``update state:
  register 0028 reads 00008105``. The core now registers the host domain's reset once
  (``host_in_reset``) and ignores both requests while it is set.
- ``test=restart``: the lines before the first band read after a core reset used whatever the
  coordinate unit held. A core reset now sets ``line_outside``, so those lines are black and fetch
  nothing. On the old RTL: ``flags after line 210: STATUS[0] is 1, expected 0``.
- ``test=deadline``: a row whose last pair came up to 5.43 ns before line y - 5 started (5.75 ns at
  90 Hz) raced, its word 319 still in the packer or in its slot at the line's first fetches. The
  phase-7 banks now return the newest word for the read's address (packer's output, slot, bank),
  and the link input has one register instead of two, so pairs sampled at the first ``clk_link``
  edge after the resets rise are dropped. With both, rows are read whole up to 1.05 ns after the
  line start at 120 Hz (``+deadline_lead_ps=-1050``; a race at 1.09 ns).

The four-state simulation of the netlist now makes host accesses after reset: on the synthesized
netlist of the old RTL ``UPDATE_STATE`` read ``0000XXXx`` before any write and ``SCAN_ROW``
``00000xxx`` in the second line; on this run's RTL they read 0, 2,592 and 2,593.

The tree step of commit 7621f0e stopped in ``repair_design`` (EST-0104, inconsistent parasitics
state), because its ``global_connect`` came after the trunk's SPEF had been read; commit c1c44a9
sets the parasitics up again after it. This was found on the same RTL from placement in the main
build folder before r38 started, and r38 includes it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis
     - 04:58
   * - Floorplan and placement
     - 05:17
   * - Tree step and its hold repair
     - 05:29
   * - Global routing
     - 05:46
   * - Detailed routing
     - 06:42 (51 min 48 s)
   * - ECO repair rounds
     - 07:00
   * - ECO reroute, first try (stopped on DRT-1231)
     - 07:42
   * - ECO reroute, second try (commit 7eefb97)
     - 08:42 (51 min 2 s)

What the flow gave
------------------

The tree step (flow constraints, its own report)::

    clock_trim: branch pass 0, 108 leaf branches, means 270.4 to 305.1 ps at SS, 174.2 to 202.3 ps at FF, 71 buffers added
    clock_trim: 86 branch trim buffers
    worst slack max -143.59
    tns max -2051.37

(r35's tree, on r34's placement: -147.4 ps, TNS -2,162.6 ns.) Global routing routes 11 trunk nets
(r37: 10; the link clock now has a repeater net) and ends 21 track units over, each gcell one over
(r37: 14), 17 gcells in all: eight at x 300 um, y 120 um (column 2's bank read data), the rest
between x 380 and 400 um (column 3, the packer's output word and the crossbar's column words)::

    Total         11579143       2991139           25.83%             3 /  4 / 21
    [INFO GRT-0018] Total wirelength: 1888408 um

Detailed routing took 51 min 48 s (r37: 24 min 33 s), 39,187 violations after the first pass,
and ended with one short on M2 at (487.80, 105.95) um between two signal nets, which the ECO's
reroute removes. The ECO's extraction of the routed database read setup -154.1 ps at SS in
func120, TNS -11,356.7 ps (r37: -203.1 ps, TNS -2,541.0 ps), and hold -10.9 ps. A timing of that
database with its SPEF (ideal clocks, so only a guide) shows where the TNS comes from: the
forwarding path of the phase-7 slot. Its worst path runs from
``store[3].store_column.write_slot[1].held_data[240]`` (a tag bit) through two hold buffers
(``HB4xp67``, 120.0 and 132.6 ps) that the hold repair put at the register's output for the bank's
write data pins, then through the newest-word choice and the tag compare to
``race_guard.port[3].word[0]``, -110.7 ps. The hold cells serve the macro pins but sit on every
load of the register.

The ECO's repair rounds then read, by estimate, setup -24.4 ps; the first reroute stopped 42
minutes in on DRT-1231 at ``link_fifo.entry[18].entry_gate.icg_clone1/CLK``, a clock pin whose net
keeps its wires through the reroute. Commit 7eefb97 gives the reroute the touch-up route's retry
(the pin's net freed); the run was continued on that commit from the repair rounds' database, the
second try routed with 0 violations::

    eco: wires of 65457 signal nets removed, 2189 clock nets keep theirs (1 freed at pins without access); the block is routed again from its guides
    [INFO DRT-0199]   Number of violations = 0.
    eco: func120 slow extracted from .../5_route_eco_routed.odb: setup -81.3 ps (TNS -1384.7 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 130 pins
    eco: func120 slow after setup (parasitics of the nets it changed are estimates): setup 0.1 ps (TNS 0.0 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 0 pins

(r37 at the same point: -77.0 ps, TNS -207.0 ps, slew over at 16 pins.)

The touch-up rounds and their route (0 violations, 255 nets routed, no pin freed), then the first
swap round::

    eco: func120 slow extracted from .../5_route_eco_touch_routed.odb: setup -73.7 ps (TNS -2777.6 ps), hold 20.9 ps (TNS 0.0 ps), slew over at 125 pins, capacitance over at 0 pins
    eco: round 1, 114 failing endpoints, 544 cells swapped, setup 6.4 ps
    eco: 544 cells swapped to SLVT, SLVT share 12.74% of 64805 cells

(r37: -76.6 ps, TNS -142.8 ps, slew over at 0 pins; 30 cells swapped.) The touch-up's design round
read slew over at no pin on its estimates, and the routed nets are over at 125: 113 of them are
the test-enable inputs (``SE``) of the link FIFO's entry clock gates and their clones, on the
``scan_en`` tree (worst 443.9 ps at ``link_fifo.entry[57].entry_gate.icg_clone6/SE``, limit
320 ps), the rest two hold cells (471.4 ps), two wire buffers and eight clone inputs. With them
sign-off's electrical check cannot pass; the layout needs the slew repair of the ``scan_en`` tree
to hold after routing.

Not reached
-----------

The run was stopped in its ECO's swap rounds (the third, a hold swap in func120 at FF) at 09:25
UTC, since its sign-off could not end before the session's work had to land and the machine was
needed for a run of the CI on a clean checkout. The finishing steps, the complete sign-off, the own
checks and the views were not run on this RTL. What differs
from run r37 and is not yet measured: clock skew and insertion with this tree, IR drop with the
trunk buffers on the supply nets, power, and every figure that sign-off gives. The build folder
holds the databases up to the swap rounds; nothing of it is in the repository.

What the next run needs
-----------------------

- The slew of the ``scan_en`` branches to the link FIFO's clock gates after routing (113 pins).
- The hold cells at the phase-7 slot's register output, which stand in the newest-word path to the
  race guard (known weaknesses, section Hold).
- Detailed routing took twice r37's time on 21 track units of overflow, half of them beside
  column 3, where the newest-word choice adds 512 multiplexer bits.
