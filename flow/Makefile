LSR_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(LSR_ROOT)/build/flow

# the platform assigns DONT_USE_CELLS outright, so the list holds only from the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LSR_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lsr/base

.PHONY: flow-synth flow-outline flow-floorplan flow-global-place flow-place flow-cts flow-route flow-final flow-clean

flow-synth:
	$(ORFS) synth

flow-outline: flow-synth
	openroad -python -exit -threads 8 $(LSR_ROOT)/flow/floorplan.py \
	  --odb $(FLOW_RESULTS)/1_synth.odb --out $(FLOW_WORK)/floorplan

flow-floorplan: flow-outline
	$(ORFS) floorplan

flow-global-place: flow-floorplan
	$(ORFS) 3_3_place_gp

flow-place: flow-floorplan
	$(ORFS) place

# hold after the tree: the fast corner alone, in sign-off's func120 constraints
HOLD_REPAIR = HOLD_ODB=$(FLOW_RESULTS)/4_cts.odb HOLD_ROOT=$(LSR_ROOT) HOLD_CORNER=fast \
              openroad -exit -no_init -threads 8 $(LSR_ROOT)/flow/hold_repair.tcl

flow-cts: flow-place
	$(ORFS) cts
	@if [ ! -f $(FLOW_RESULTS)/4_cts.hold -o $(FLOW_RESULTS)/4_cts.hold -ot $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	  cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb && \
	  HOLD_MODE=func120 $(HOLD_REPAIR) && touch $(FLOW_RESULTS)/4_cts.hold; \
	fi

# routing, the longest stage, takes twelve threads (a fixed count, so that runs repeat)
flow-route: flow-cts
	$(ORFS) NUM_CORES=12 route

flow-final: flow-route
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/floorplan
