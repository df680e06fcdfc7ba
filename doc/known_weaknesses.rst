Known weaknesses
================

These weaknesses of the bench, the flow and the project's own checks are known and not yet
removed. Each names the run that showed it. What the sign-off leaves open stands in
``signoff/pending``, and what the chip must know is in the integration document.

Bench
-----

Four mutants survive the bench (27 of 30 caught, 19 of 20 in control logic; sign-off's mutant
check on commit 0f714dc). Each was worked through against the specification, and stronger checks
were added around them (the jump to the last line, a second overflow after a link reset, the pairs
kept through an overflow, and line 9 scanned first after a core reset), which catch faulty copies
of the RTL that the old bench passed. The survivors stay counted:

- The jump-line limit stuck at 1 in the register block (``regs.jump_request``). It cannot be seen
  at any port or register: the scan counters repeat the same comparison on the jump line, which is
  loaded at the same cfg clock edge, so an out-of-range request is rejected there. Its only other
  effect, one core cycle of ``request_seen``, would hide a request in the next cfg cycle, and the
  AXI slave spaces accesses at least five cfg cycles apart.
- The overflow toggle inverted at its synchronizer. It changes the toggle's level, not its
  changes, except when a reset forces it low; every reset that does so also holds the read
  side's event registers in reset until the forced change has passed (a legal reset lasts at least
  eight link cycles). Neither the synchronizer nor ``overflow_seen`` is readable.
- The core reset's hold of the line start point ``coord.line_v`` stuck off (reported at the
  reset branch that sets ``line_outside``). It differs only on a clock edge at which the core
  reset is asserted and ``line_update`` is 1: ``line_v`` then steps once instead of holding, but
  the same edge sets ``line_outside``, which keeps every pixel black and fetches nothing until the
  next band load overwrites ``line_v``. A scratch copy of the RTL with this change, with the core
  reset swept across the end of line 1 in 0.2 ns steps (251 reset points, five of them on such an
  edge), gave the same panel pixels as the RTL at every point. That is a simulation, not a proof.
- The second stage of read-pointer bit 4 clocked on the falling edge. The write side then sees
  the bit one link cycle early, so a full FIFO takes a pair one cycle sooner. No unread entry is
  overwritten, and the interface document leaves that cycle open; a probe counted 9,256 pairs
  lost against 9,258 in the errors run, with equal flags and pixels.

The line-start-to-first-pixel latency (13 core cycles in both modes) is measured from the cycle
before ``pix_hsync`` rises, as the interface document defines the line start. A design that
delayed every panel output equally would show the same figure.

Clock structure
---------------

Since run r16 the tree step builds every clock itself (specification, section Clock structure).
Its own weaknesses:

- The trunk is routed twice with the same rule: in the tree step for the trim's parasitics, and
  again in global routing on the final placement (run r36 lost the first route's pin access).
  The trim reads the first route's SPEF, extracted with no other net routed, so coupling is
  missing from it: run r37's routed trunk nets carry 8 to 58% more capacitance than that SPEF
  (the centre driver's net 44.6 against 28.3 fF). No check compares the second route with the
  first, or the routed trunk with its tree-step SPEF, after detailed routing and the ECO.
- The tap trim leaves alone every tap whose latest sink lies within 24 ps of the block's latest
  sink (four of six in runs r35 to r37), so the taps' mean register arrivals stay up to 26 ps
  apart, and the branch trim takes up the rest. The branch trim's steps (15 ps at SS, 10 ps at
  FF) are set values: a ``BUFx4f`` into a ``BUFx16f`` measures 17.2 ps at SS and 10.2 ps at FF.
  Its FF rule reads late arrivals at FF; the early spread ranks the branches the same way.
- The trim only adds delay, so the latest branch sets the insertion. On the tree database of
  runs r35 to r37 the latest core sink is a sampler register in the east region behind a branch
  whose gates lie far apart (52.2 ps from half-tap to branch output against about 28 ps for most);
  splitting the branches near the latest (record r35, second trial) loaded their half-taps and
  made it later. The mux at the spine's centre, or taps without half-taps, were not built
  (specification, section Clock structure, Latency).
- The banks' lead is aimed against the latest register branch (15 ps at SS, 10 ps at FF), not
  against the registers that write each bank, so their hold at FF is closed by delay cells on
  the write data (3,023 after the tree in run r37). The lead is set on the tree database: on run
  r42's routed database the clock pins of column 0's banks 1 and 3 came latest of all core sinks
  (409.0 and 407.7 ps at SS, against 400.9 ps for the latest register), behind channel 0's tap
  trim buffer and a south half-tap whose net spans 161.7 um. On run r44's final database the
  banks' clock pins came 329.3 to 381.6 ps at SS, the latest register 384.7 ps.
- Half-tap groups are bounded at 100 um (x plus y). The clock nets below the taps came 25 to 47 ps
  later routed than the tree step's estimate (run r42, by sink) and up to 59 ps where a half-tap
  net crossed a crowded crossing (run r43), unevenly: the branch trim aims every branch at the
  latest one by the estimate, so a trimmed branch whose wires come slower routed than the latest
  one's passes it. The taps' and half-taps' nets are now routed with the trunk on M6 and M7 at
  global routing (commit 1e1e4f4). On run r44's final database core insertion came to 384.7 ps
  and core skew to 55.4 ps at SS (tree database: 368.3 and 47.9 ps). The branch nets below the
  half-taps still route with the other nets on M2 to M7, and r44's latest sink sits behind a
  branch trim buffer whose input net spans 92.1 um. The late end is dense, not a few branches:
  in r44, 1,683 of 6,473 core sinks come after 370 ps and 4,508 after 360 ps at SS, and the
  path common to all of them takes 219.8 ps to level A's output.
- The trunk's cells are fixed and its nets and buffers excluded from every repair, so a slew or
  capacitance miss on a trunk net could only be mended by hand; sign-off's clock slew judges it.
- Clock gates are cloned by the structure (1,211 copies). Each copy takes its gate's enable and
  test enable, and the enable nets are buffered by the slew repair after the tree step.

The tree step builds each bank's gated clock net for the macro's clock pin alone and gives a
register on that net no branch, so the RTL clocks no register from a bank's clock gate.

Hold
----

After the tree, ``flow/hold_repair.tcl`` repairs hold in func120 at FF, in shift at FF and in
func120 at SS, and the ECO repairs func120 and shift at FF, TT and SS on the routed database.
func90 gets no session of its own: behind the mux its registers, paths and tree are func120's,
reached through the other source gate and at a longer period, which hold does not depend on;
sign-off times it. The shift sessions hold ``scan_en`` at 0 (see
Timing ECO); a pass with ``scan_en`` free (run r08) had buffered the cfg registers' functional
inputs, which shift does not use.

The hold repair buffers a net at its driver, so a delay cell that serves one load sits on every
load that misses hold with it. Synthesis shares one inverter between a register's bank write-data
pins and its other loads, and that inverter's input then misses hold through the bank: in run r38
the phase-7 slot's ``held_data`` registers drive the banks' write data pins and the newest-word
choice of the phase-7 reads, a setup path to the race guard, and two ``HB4xp67`` cells (120.0 and
132.6 ps) at the register's output stood in that setup path, which read -110.7 ps after detailed
routing (``race_guard.port[3].word[0]``). Since commit 1304b1f each hold session first copies every
inverter or buffer at a register output whose fanout reaches both macro input pins and other pins
(``flow/macro_pin_drivers.tcl``), and the copy takes the other loads. Only paths through inverters,
buffers and hold cells count as reaching a macro: a register whose logic reaches a bank through
other gates keeps its shared driver, and a hold cell put there still stands in the register's
other paths.

Placement
---------

Global placement is sensitive to small changes of its input. The placer repairs the design twice
while it spreads the cells (timing-driven, at overflow 0.63 and 0.19), and the flow keeps only the
second repair (``GPL_KEEP_OVERFLOW``). With both kept, the second one removed the first one's
buffers (a fifth of the movable area) and the placement diverged in the freeze's outline (run r41);
with the outline 0.9 um wider and 0.5 um higher it had diverged as well and fallen back to a
snapshot (run r39). In every setting tried in r41 the worst setup paths at placement run from the
link FIFO's read count through its read-select buffers into the packer (-119.7 ps at SS with the
setting of r41 and r42, against +6.7 ps in r39). The FIFO's read selects fan out to every entry,
so their buffering depends on where the placer puts the entries. A placement region that held
them within 160 um met setup at placement but crowded the channel round it (run r43; specification,
section Floorplan), and is not in the flow; the ECO's swap rounds close these paths (+5.1 ps at SS
in run r44, 557 cells to SLVT).

The tree step routes the trunk, and global routing routes it again after the repairs between them.
The access points of the first route are removed before the second: kept, the detailed router
stopped on signal 11 as it wrote its own (run r41).

Routing
-------

The global router's extra iterations move nets off crowded gcells onto long detours. With clock
nets held on M4 and above, as the platform sets them, the banks' pin edges stayed crowded (runs
r14 and r15's first route: about 146 track units over after 25 iterations and setup -947.7 ps
at SS with global-route parasitics). Since run r15 clock nets may use M2 to M7 without a
non-default rule, and the router's pin access ahead of global routing is left out. The pin
access was not tried alone.

Global routing still ends over capacity, against the target of none: 25 track units after its
ten extra iterations in run r34 (M6 13, M2 6, M4 6), 23 in run r36, 14 in run r37 (M6 4), 21
in run r38, 19 in run r39 (M6 9), 2 in run r41 and 3 in run r42, each gcell one track over. In all three runs most of them lie in the strip between channel 3's bank
column and the east region (x 384 to 412 um; 20 of 25 in r34, 11 of 14 in r37), horizontal,
where the bank read data of stores 2 and 3 crosses to the east region's logic; a few lie beside
the bank columns at y 117.4 um. No trunk net passes through them in r36 or r37. The banks' pins
and the east region are fixed by the floorplan, and detailed routing clears the overflow (0
violations), so it stays.

Detailed routing stops after eight iterations. Antenna repair after detailed routing is left
out, and the kit has no antenna rules.

Timing ECO
----------

The ECO (``flow/eco.tcl``, ``flow/eco_rounds.sh``) repairs against one SPEF extracted from the
routed database before its first repair. Each later repair session reads that SPEF without the
nets that earlier sessions changed (``flow/spef_drop_nets.py``), so those nets, like the ones that
the session itself makes, are timed without wires until the block is routed and extracted again:
pessimistic for hold and optimistic for setup. Before this, a changed net kept the parasitics of
its old wire (run r21: 28.1 fF read where 4.2 fF remained, hold +33.0 ps by the ECO's timer and
-38.5 ps in sign-off on the same path). Giving every net the placement estimate instead stopped
``repair_timing`` in the incremental global router (GRT-0703) on r20's routed database. The ECO's
extraction sets no resistance on the via layers, while sign-off's extraction gives each cut the
platform's value (17.2 ohm on V1 to V3), so the ECO's timer reads the routed wires slightly faster
than sign-off does.

That optimism costs setup on the mended RTL's placement. In run r41's ECO (record r42) the repair
rounds ended at +3.0 ps at SS by their timer and the reroute's extraction read -118.6 ps; the
touch-up's setup round read -4.7 ps and its patch route's extraction -119.8 ps, all on paths from
the link FIFO's read count into the packer. ``repair_timing`` copies gates and inserts buffers, and
places a copy near its loads: a copy 196 um (x plus y) from its driver adds no wire delay by the
session's timer, and once routed the stage into it took 350.5 ps. Run r42's first round read
-244.4 ps before it and -52.7 ps after it by its timer, its reroute's extraction -89.8 ps, and the
extraction after its touch-up's patch route -104.7 ps. Trials on r41's rerouted database: placement estimates under the SPEF, so that
the repair estimates what it changes, stop the repair (EST-0104); global-route parasitics misread
the block by 40 ps and stop it (RSZ-0074); sizing and pin swaps alone end at -90.8 ps after the
patch route, since the FIFO's 4,032 entry registers lie over 346 um of the die's width and the
read selects and the mux reach across them. In run r44 the first round read -234.7 ps before it
and -26.8 ps after it by its timer, the reroute's extraction -109.8 ps and the extractions after
the two touch-up patch routes -87.8 and -88.3 ps. Only the swap rounds close what the routes leave
(+7.0 ps after r42's continuation, +5.1 ps in r44), at 557 cells to SLVT in r44.

Up to release 1.0 the ECO's sessions and the hold repair after the tree read their SDC before any
parasitics. The SDC places the port budgets at the clock's mean arrival (``at_mean_arrival``) as it
is read, so their budgets differed from sign-off's, which reads its SPEF first (run r23: 270.0 ps
against 245.6 ps for the host inputs in shift, and a hold miss of -12.1 ps at FF that the ECO read
as met). Both now read parasitics first; in run r27, the first complete run that did, hold in
shift is met at FF.

The block is routed again as a whole from its guides: rerouting only the nets that a repair
touched and their neighbours stopped on run r18's database in the first detailed-routing iteration
(DRT-1231, a pin without access point on a scan-enable net that the repair had not touched).
Up to release 1.0 that reroute changed the clock nets' wires too: in run r20 core skew rose from
93.5 ps (run r18, whose ECO left every wire in place) to 110.3 ps at SS, and the cfg insertion from
417.7 to 471.3 ps. Since commit ee9b69d the reroute keeps the wires of the 1,853 clock nets; in run
r27 the cfg insertion came to 471.8 ps (r23: 497.0 ps) and core skew to 107.2 ps (r23: 108.3 ps),
so the main route's clock wires, not the reroute, now set both. The reroute moves signal wires
that the repairs had timed: in r27 setup at SS went from -0.6 ps by the ECO's timer before it to
-264.4 ps after it, and the swaps brought it to -3.1 ps on one endpoint, whose cells were SLVT
already. Since commit 6362649 touch-up rounds follow the reroute, against its SPEF, and only the
nets that they change are routed again (``ECO_KIND=patch``); in run r29 that route of 177 nets
ended with 0 violations and no pin without access point, and sign-off then found no pin over the
slew or capacitance limit. That route still reroutes existing wires near the new ones, clock nets
included: in r29 it moved the cfg clock's root wire (21.7 to 17.2 fF), the cfg registers were
clocked 10 ps earlier, and one shift hold path at FF missed by 0.018 ps (record r28, r29). The hold
swap rounds since commit f1b97f6 take the cells of such paths one threshold-voltage step slower,
which moves no wire. The rerun of the patch route with a freed net, for a pin without access point,
has not yet been needed by any run, so that branch of ``flow/eco_rounds.sh`` has not run. A hold round after the reroute, with a
detailed route of the changed nets and of the 384 scan-enable nets alone (rerouting the changed
nets alone stopped on DRT-1231 at a scan-enable pin), closed the functional modes' hold on r22's
database in a probe (record r24); on r23's database the same route stopped on DRT-1231 at a
scan-input pin of an untouched register, and with that net freed as well at a data pin of another
(record r25). That form is not in the flow; the touch-up route above frees only the nets that its
own rounds changed.

Slew after routing: since commit ee9b69d the design round puts one buffer halfway between the
driver and the load pins of each net that ``repair_design`` leaves over the limit (run r27: 243
pins before, 137 after ``repair_design``, 12 after 38 such buffers by the ECO's timer; 20 at SS in
sign-off, against 92 in r23). Of r27's 20, the six worst are on the output nets of three HB4xp67
hold cells that drive 83 to 95 um: the hold repair puts its cell at the driver and moves the
loads to it, and the ECO times each net that it made without wires until the reroute, so no
session saw those slews (``hold38142/Y`` 0.671 ns and 28.6 fF in sign-off). The rest are long nets
a few ps over the limit after the reroute. Before the split, ``repair_design`` with the SPEF left long two-pin nets whose routed wires run
on M2 and M3 (46 ohm/um on M2 in the platform's estimate) over the limit at their loads; that it
judges wire length from pin positions and the average signal-wire resistance is likely but was not
confirmed (on r20's database after the first session:
``place33682/A`` at 506 ps behind a BUFx3 182 um away, ``wire308/A`` at 418 ps behind a BUFx12f
172 um away). Lifting ``scan_en``'s case analysis for the repair did not repair its tree's slew
(``wire34449/A`` still 407.9 ps). ``repair_design -max_wire_length 120`` on the same database
inserted 1,421 buffers, left 106 pins over the limit by the ECO's timer, and its incremental global
route had not finished when the session was stopped at 25 minutes; it is not in the flow.

Scan-enable nets of clock gates: repair_design built them from placement estimates with up to 104
loads on one buffer, and after routing they were over the slew limit (run r38 after the touch-up
route: 113 SE pins of the link FIFO's entry-gate clones, worst 443.9 ps). The ECO's design rounds
buffered them again, each time timing the new nets without wires, so they read within the limit
until the next route. Since commit 1304b1f the tree step splits every net of scan_en's tree that has
clock-gate loads among more than 16 loads into groups of at most 16 by place, each with its own
buffer (``flow/enable_split.tcl``). The ECO's repair sessions still time every net that they create
without wires, so any buffer that they add to mend slew is judged only after the next route.

The touch-up rounds time what they change without wires too: in run r39 the first touch-up's setup
round cloned gates and resized the link FIFO's read-select buffers, read slew over at no pin, and
after its route slew was over the limit at 28 pins (25 in sign-off, worst ``clone35533/A``
410.7 ps at SS). Since commit 41cc1d8 a second touch-up pass repairs slew and hold again on the
database that the first one routed; on r39's database it read slew over at no pin after its own
route (run r40, by the ECO's timer).

Output hold in shift: the shift SDC measures its port budgets with ``scan_en`` at 1, where the
flow's timer passes no edge through a clock gate, so in the ECO and hold sessions the mean arrival
was taken over the ungated registers alone. On run r39's final database at FF that put the budget
reference at 193.4 ps (``store[1].store_column.hit[12]``) where sign-off's is 219.8 ps (a gated
register of the packer), and the ECO read the ``s_axi_rdata`` ports' hold 26 ps better than
sign-off, which read -16.0 ps at 11 ports. Since commit ad5315c the shift sessions measure the
budgets again once ``scan_en`` is held at 0 (``flow/shift_budgets.tcl``); a probe on r39's final
database then reads sign-off's -15.97 ps at ``s_axi_rdata[9]``.

The kit's HB delay cells are allowed only around hold repair. Allowed for a whole repair session,
``repair_design`` took HB1xp67 as its buffer on long wires (runs r19 and r20; in r20 slew came
out over its limit at 998 pins and setup at -327.4 ps). The flow's timer leaves registers behind
a clock gate untimed where the gate's SE is held at 1, as it is in shift, so the shift sessions
hold ``scan_en`` at 0 (record r19).

The swap round swaps cells itself, because ``repair_timing``'s swap crashed on run r13's routed
database (OpenROAD signal 11 in the global router's callback on ``dbInst::swapMaster``). No
session that writes a database extracts: run r15's first sign-off found 27,750 M2 minimum-area
markers on a database written after extraction, which drops the detailed router's patch wires in
memory.

Checks and views
----------------

The mode-switch simulation with the layout's delays covers the mux's cone only, with one set of
delays a run (late at SS, early at FF) and without timing checks, so no synchronizer goes
metastable in it. Icarus ignores the SDF's conditional delays, and 27 arcs keep Liberty's
unconditional delay. Its SDF session enables the blocked source gate's arc again, which func120
leaves out, so that both sources carry their delays.

The Liberty views come from ``write_timing_model``, which sets the derates aside and keeps only
the latest path of a clock-to-output arc; an early copy of each view moves every output's arc to
its earliest arrival for min analysis. Against the block's own timing on run r44's database,
input setup limits come out up to 56.5 ps optimistic and input hold limits up to 51.0 ps
optimistic, since the writer takes the larger margin of a check, and earliest output arrivals up
to 9.1 ps late (run r34: 37.1, 28.0 and 10.0 ps; run r37: 46.3, 37.4 and 9.6 ps), so hold across
the block's boundary must be timed flat with the netlist and SPEF, or with 55 ps of margin. The forwarded clock's arc is late only.
The host arcs are exact only at the 4 fF load on ``cfg_clk_out`` that the constraints give.
