r12: a wider row halo beside the macros
=======================================

Run r12 tries the placement change that run r11's congestion pointed to: no rows within 6 um of
a macro (``MACRO_ROWS_HALO_X=6`` on the command line, against 2 in ``flow/config.mk``), so that
the registers of the channels keep away from the banks' pin edges. It ran in a scratch build
folder from the synthesis of run r10.

Global placement (routability-driven, eight threads) stopped after 29 minutes::

   [INFO GPL-0056] Minimum observed routing congestion: 1.3003
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The setting was not taken into the flow, and it is still untried past global placement.

A second trial (r12b, also in a scratch folder, from run r10's floorplan) kept the 2 um halo and
put hard placement blockages 5 um wide along the pin edge of each bank whose left side faces a
channel (10 of the 16). Global placement finished (HPWL 1,686,211 um before legalization, minimum
routing congestion 1.41 in the placer's own estimate), and detailed placement failed on 8 cells
(DPL-0036). Its congestion judge was started on the unlegalized placement and stopped unfinished
when the session's time ran out. Neither trial is in the flow.
