LSR_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(LSR_ROOT)/build/flow

# the platform assigns DONT_USE_CELLS outright, so the list holds only from the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LSR_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lsr/base

.PHONY: flow-synth flow-outline flow-floorplan flow-global-place flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-clean

# results of a kept build folder are reused where their stage's inputs have the same content
REUSE = python3 $(LSR_ROOT)/flow/reuse.py --root $(LSR_ROOT) --work $(FLOW_WORK)

flow-synth:
	$(REUSE) restore
	$(ORFS) synth
	$(REUSE) record synth

flow-outline: flow-synth
	openroad -python -exit -threads 8 $(LSR_ROOT)/flow/floorplan.py \
	  --odb $(FLOW_RESULTS)/1_synth.odb --out $(FLOW_WORK)/floorplan

flow-floorplan: flow-outline
	$(ORFS) floorplan
	$(REUSE) record floorplan

flow-global-place: flow-floorplan
	$(ORFS) 3_3_place_gp

flow-place: flow-floorplan
	$(ORFS) place
	$(REUSE) record place

# hold after the tree in sign-off's func120 constraints at the fast corner, then in shift at the fast
# corner, then in func120 at the slow one, a session each. The macros have one timing view, so their
# paths to registers can miss hold at SS alone (run r13: 849 endpoints at SS after routing). func90
# holds the same paths as func120 on the same tree. The shift pass, on r18's tree database, found 18
# endpoints (-13.9 ps) and added 17 cells.
HOLD_REPAIR = HOLD_ODB=$(FLOW_RESULTS)/4_cts.odb HOLD_ROOT=$(LSR_ROOT) \
              openroad -exit -no_init -threads 8 $(LSR_ROOT)/flow/hold_repair.tcl

flow-cts: flow-place
	$(ORFS) cts
	@if [ ! -f $(FLOW_RESULTS)/4_cts.hold -o $(FLOW_RESULTS)/4_cts.hold -ot $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	  cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb && \
	  HOLD_MODE=func120 HOLD_CORNER=fast $(HOLD_REPAIR) && \
	  HOLD_MODE=shift HOLD_CORNER=fast $(HOLD_REPAIR) && \
	  HOLD_MODE=func120 HOLD_CORNER=slow $(HOLD_REPAIR) && touch $(FLOW_RESULTS)/4_cts.hold; \
	fi
	$(REUSE) record cts

# routing, the longest stage, takes fourteen threads of the fifteen (a fixed count, so that runs repeat)
flow-grt: flow-cts
	$(ORFS) NUM_CORES=14 grt
	$(REUSE) record grt

flow-route: flow-grt
	$(ORFS) NUM_CORES=14 route
	$(REUSE) record route

# Timing ECO on the routed database (flow/eco.tcl, sessions in order by flow/eco_rounds.sh). The routed
# database is extracted once; against that SPEF the repair rounds run, a session each, and the block is
# then routed again from its guides, the clock nets keeping their wires; the swap round extracts again
# first.
#   design,setup:slow:func120  slew and capacitance repair, a buffer halfway along each net that still
#                              has a load pin over the slew limit, then setup repair (sizing, buffering)
#   hold:fast:func120          hold buffers in func120 (func90 holds the same paths)
#   hold:fast:shift            hold buffers in shift
#   hold:typical:func120, hold:typical:shift, hold:slow:shift
#                              what hold misses remain at TT and SS (sign-off times all three corners;
#                              on run r18's database the FF rounds left none by the SPEF's estimate)
#   design:slow:func120, hold:fast:func120, hold:fast:shift
#                              slew again on the nets that the hold buffers load, and hold again on what
#                              that repair speeds up (run r21: of the 126 pins over the slew limit at
#                              SS after routing, 63 were on scan_en's tree and the rest on functional
#                              nets, which the hold rounds after the first slew repair may have loaded;
#                              the two causes are not separated)
#   +design,setup:slow:func120, +hold:fast:func120, +hold:fast:shift
#                              touch-up rounds against the rerouted block's SPEF, then a detailed route of
#                              the nets that they changed alone (run r27: the reroute left slew over the
#                              limit at 20 pins at SS, six of them behind hold cells whose nets the ECO had
#                              timed without wires; in run r28, a probe of these rounds on r27's rerouted
#                              database, the ECO's timer read slew over at no pin after them)
#   ++design:slow:func120, ++hold:fast:func120, ++hold:fast:shift
#                              a second touch-up pass on the database that the first one routed, slew
#                              repair and hold again, then a detailed route of what it changed (run r39:
#                              after the first touch-up route slew was over the limit at 28 pins at SS,
#                              on nets that its setup round had changed and timed without wires: the
#                              link FIFO's read-select buffers and the inputs of cloned gates)
#   swap:slow:func120          threshold-voltage swaps on what setup paths still miss (faster cells,
#                              so hold only gains room for the swaps after them)
#   holdswap:fast:shift, holdswap:fast:func120
#                              threshold-voltage swaps one step slower on the cells of what hold paths
#                              still miss by 5 ps or less, which change no wire (run r29: the touch-up's
#                              route moved the cfg clock's root wire, and sign-off read -0.018 ps in shift)
#   swap:slow:func120          setup swaps again, for what the hold swaps slowed (run r31: none)
# After routing, run r18 still had slew over its limit at 329 pins at SS, hold misses of -23.4 ps in
# func120 and -59.1 ps in shift at FF, and setup -65.9 ps at SS, which the repair after the tree, from
# placement estimates, had not seen. The swap round's own swaps (repair_timing's swap crashed on run
# r13's routed database, signal 11 in the global router's callback on dbInst::swapMaster) took setup at
# SS from -101.2 to -65.9 ps on run r18's database. The routed database is kept as 5_route_pre_eco.odb,
# and the ECO writes 5_route.odb, from which the finishing steps start. ECO_ROUNDS sets other rounds;
# an empty list copies the routed database unchanged, and the run's record says so.
ECO_ROUNDS ?= design,setup:slow:func120 hold:fast:func120 hold:fast:shift hold:typical:func120 \
              hold:typical:shift hold:slow:shift design:slow:func120 hold:fast:func120 hold:fast:shift \
              +design,setup:slow:func120 +hold:fast:func120 +hold:fast:shift \
              ++design:slow:func120 ++hold:fast:func120 ++hold:fast:shift \
              swap:slow:func120 holdswap:fast:shift holdswap:fast:func120 swap:slow:func120
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/lsr/base
ECO_LOGS = $(FLOW_WORK)/logs/asap7/lsr/base

flow-eco: flow-route
	@if [ ! -f $(FLOW_RESULTS)/5_route.eco -o $(FLOW_RESULTS)/5_route.eco -ot $(FLOW_RESULTS)/5_3_fillcell.odb \
	     -o $(FLOW_RESULTS)/5_route.eco -ot $(LSR_ROOT)/flow/eco.tcl -o $(FLOW_RESULTS)/5_route.eco -ot $(LSR_ROOT)/flow/eco_rounds.sh \
	     -o $(FLOW_RESULTS)/5_route.eco -ot $(LSR_ROOT)/flow/spef_drop_nets.py \
	     -o $(FLOW_RESULTS)/5_route.eco -ot $(LSR_ROOT)/flow/shift_budgets.tcl ]; then \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route_pre_eco.odb && \
	  ECO_TOOL="openroad -exit -no_init -threads 14" $(LSR_ROOT)/flow/eco_rounds.sh $(FLOW_RESULTS)/5_route_pre_eco.odb \
	    $(FLOW_RESULTS)/5_route.odb $(ECO_REPORTS) $(ECO_LOGS) "$(ECO_ROUNDS)" && \
	  touch $(FLOW_RESULTS)/5_route.eco; \
	fi
	$(REUSE) record eco

flow-final: flow-eco
	$(ORFS) finish
	$(REUSE) record final

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/floorplan $(FLOW_WORK)/stamps
