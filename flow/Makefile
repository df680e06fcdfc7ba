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

# hold after the tree in sign-off's func120 constraints, the fast corner and then the slow one, a
# session each. The macros have one timing view, so their paths to registers can miss hold at SS alone
# (run r13: 849 endpoints at SS after routing).
HOLD_REPAIR = HOLD_ODB=$(FLOW_RESULTS)/4_cts.odb HOLD_ROOT=$(LSR_ROOT) \
              openroad -exit -no_init -threads 8 $(LSR_ROOT)/flow/hold_repair.tcl

flow-cts: flow-place
	$(ORFS) cts
	@if [ ! -f $(FLOW_RESULTS)/4_cts.hold -o $(FLOW_RESULTS)/4_cts.hold -ot $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	  cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb && \
	  HOLD_MODE=func120 HOLD_CORNER=fast $(HOLD_REPAIR) && \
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

# Timing ECO on the routed database (flow/eco.tcl): hold in func120 at the fast corner (buffers and
# a detailed route), then setup in func120 at the slow corner (threshold-voltage swaps), each in a
# session of its own. A round without violations leaves the database as it is. Where the detailed
# route stops on nets that it left unconnected (DRT-0206), their wires are removed too and the round
# runs again, three times at most. The routed database is kept as 5_route_pre_eco.odb, and the ECO
# writes 5_route.odb, from which the finishing steps start.
# ECO_HOLD=0 and ECO_SETUP=0 leave a round out; the run's record says so. The hold round is left out
# by default: it has run only on the kit's small example block. The setup round makes its own
# threshold-voltage swaps (repair_timing's swap crashed on run r13's routed database, signal 11 in
# the global router's callback on dbInst::swapMaster); on that database it took setup at SS from
# -137.7 to -100.5 ps (TNS -3.41 to -0.20 ns) with 574 swaps. Its swaps are applied to the routed
# database in a session of their own, since the extraction drops the router's patch wires (run r15).
ECO_HOLD ?= 0
ECO_SETUP ?= 1
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/lsr/base
ECO = ECO_ROOT=$(LSR_ROOT) ECO_REPORT=$(ECO_REPORTS) \
      openroad -exit -no_init -threads 14 $(LSR_ROOT)/flow/eco.tcl

flow-eco: flow-route
	@if [ ! -f $(FLOW_RESULTS)/5_route.eco -o $(FLOW_RESULTS)/5_route.eco -ot $(FLOW_RESULTS)/5_3_fillcell.odb \
	     -o $(FLOW_RESULTS)/5_route.eco -ot $(LSR_ROOT)/flow/eco.tcl ]; then \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route_pre_eco.odb && \
	  rm -f $(ECO_REPORTS)/eco_extra_nets.txt && \
	  if [ "$(ECO_HOLD)" = 0 ]; then cp $(FLOW_RESULTS)/5_route_pre_eco.odb $(FLOW_RESULTS)/5_route_eco_hold.odb; \
	  else for attempt in 1 2 3; do \
	    ECO_IN=$(FLOW_RESULTS)/5_route_pre_eco.odb ECO_OUT=$(FLOW_RESULTS)/5_route_eco_hold.odb \
	      ECO_EXTRA_NETS=$(ECO_REPORTS)/eco_extra_nets.txt ECO_CORNER=fast ECO_MODE=func120 ECO_KIND=hold \
	      $(ECO) > $(FLOW_WORK)/logs/asap7/lsr/base/5_4_eco_hold_$$attempt.log 2>&1 && break; \
	    grep -E 'pin not visited|checkConnectivity break' $(FLOW_WORK)/logs/asap7/lsr/base/5_4_eco_hold_$$attempt.log \
	      | sed -E 's/^Error: checkConnectivity break, net ([^ ]+).*/\1/; s/^Error: ([^ ]+) [0-9]+ pin not visited.*/\1/' \
	      >> $(ECO_REPORTS)/eco_extra_nets.txt; \
	    if [ $$attempt = 3 ] || ! grep -q 'DRT-0206' $(FLOW_WORK)/logs/asap7/lsr/base/5_4_eco_hold_$$attempt.log; then \
	      echo "flow-eco: hold round failed (attempt $$attempt)"; exit 1; fi; \
	  done; fi && \
	  if [ "$(ECO_SETUP)" = 0 ]; then cp $(FLOW_RESULTS)/5_route_eco_hold.odb $(FLOW_RESULTS)/5_route.odb; \
	  else ECO_IN=$(FLOW_RESULTS)/5_route_eco_hold.odb ECO_OUT=$(FLOW_RESULTS)/5_route.odb \
	    ECO_CORNER=slow ECO_MODE=func120 ECO_KIND=setup $(ECO) > $(FLOW_WORK)/logs/asap7/lsr/base/5_5_eco_setup.log 2>&1; fi && \
	  touch $(FLOW_RESULTS)/5_route.eco; \
	fi
	$(REUSE) record eco

flow-final: flow-eco
	$(ORFS) finish
	$(REUSE) record final

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/floorplan $(FLOW_WORK)/stamps
