PYTHON ?= python3
SIGNOFF = signoff run signoff/lsr.toml
RESULTS = build/flow/results/asap7/lsr/base
PLACED = $(RESULTS)/3_place.odb

include flow/Makefile

.PHONY: final-clock-check check flow-gate model-test bench place early placed-check floorplan-check signoff vectors \
        clock-check clock-cases spef-cases four-state scan-shift layout-image views

# continuous integration
check: model-test spef-cases bench flow-gate

flow-gate: place placed-check floorplan-check early

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

place: flow-place

placed-check: place
	openroad -exit -no_init -threads 4 scripts/check_placed.tcl

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED) --config flow/config.mk
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_rotated.def --config flow/config.mk

early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# own checks of the clock trees, the final netlist and the chains
CTS_ODB = $(RESULTS)/4_cts.odb
CLOCK_RUNS = func120-slow func120-fast func90-slow func90-fast

clock-check: $(addprefix clock-check-,$(CLOCK_RUNS))

clock-check-%:
	@mkdir -p build/checks/clocks
	$(PYTHON) scripts/check_clocks.py --odb $(CTS_ODB) --trunk-spef $(RESULTS)/4_trunk.spef \
	  --sdc constraints/$(word 1,$(subst -, ,$*)).sdc --mode $(word 1,$(subst -, ,$*)) \
	  --corner $(word 2,$(subst -, ,$*)) --json build/checks/clocks/$*.json

# the same figures on the routed database with its extracted parasitics
final-clock-check: $(addprefix final-clock-check-,$(CLOCK_RUNS))

final-clock-check-%:
	@mkdir -p build/checks/final_clocks
	$(PYTHON) scripts/check_clocks.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --sdc constraints/$(word 1,$(subst -, ,$*)).sdc --mode $(word 1,$(subst -, ,$*)) \
	  --corner $(word 2,$(subst -, ,$*)) --json build/checks/final_clocks/$*.json

clock-cases:
	bash tests/check_clocks_cases.sh

spef-cases:
	bash tests/spef_drop_nets_cases.sh

four-state:
	$(PYTHON) scripts/four_state_sim.py --netlist $(RESULTS)/6_final.v --out build/checks/four_state

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --odb $(RESULTS)/6_final.odb --chains $(RESULTS)/scan_chains.tsv \
	  --out build/checks/scan_shift

# clock mux phases in a simulation with the layout's delays
mode-switch-sdf:
	$(PYTHON) scripts/mode_switch_sdf_sim.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --netlist $(RESULTS)/6_final.v --out build/checks/mode_switch_sdf

# The open gate must end in a finding (status 1), never in a check that could not run (status 2).
mode-switch-sdf-case:
	$(PYTHON) scripts/mode_switch_sdf_sim.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --netlist $(RESULTS)/6_final.v --corner slow --case tests/cases/mode_switch_open_gate.sed \
	  --out build/checks/mode_switch_sdf_case; test $$? -eq 1

layout-image:
	@mkdir -p build/checks
	openroad -python -exit -no_init scripts/layout_image.py --odb $(RESULTS)/6_final.odb --png $(CURDIR)/build/checks/final.png

# trunk wires on M6 and M7, routed and extracted beside their neighbours: delay, slew, R and C for the
# clock latency budget. Each layer and rule is a block of its own (all 96 cases in one block left the
# detailed router with shorts after its iterations), routed in two sessions: the case nets, then
# their neighbours, extraction and timing.
WIRE_PROBE ?= build/checks/wire_probe
WIRE_PROBE_GROUPS ?= M6_1w1s M6_1w2s M6_2w2s M7_1w1s M7_1w2s M7_2w2s
.PHONY: wire-probe

wire-probe:
	@mkdir -p $(WIRE_PROBE) && rm -rf $(addprefix $(WIRE_PROBE)/,$(WIRE_PROBE_GROUPS) wire_probe.txt wire_probe.tsv)
	for group in $(WIRE_PROBE_GROUPS); do \
	  for step in cases neighbours; do \
	    WIRE_PROBE_STEP=$$step WIRE_PROBE_OUT=$(WIRE_PROBE)/$$group WIRE_PROBE_CASES="$${group}_*" \
	      openroad -exit -no_init -threads 4 scripts/wire_probe.tcl > $(WIRE_PROBE)/$$group.$$step.log 2>&1 \
	      || { tail -5 $(WIRE_PROBE)/$$group.$$step.log; exit 1; }; \
	  done; \
	done
	cat $(foreach group,$(WIRE_PROBE_GROUPS),$(WIRE_PROBE)/$(group)/wire_probe.txt) > $(WIRE_PROBE)/wire_probe.txt
	head -1 $(WIRE_PROBE)/$(word 1,$(WIRE_PROBE_GROUPS))/wire_probe.tsv > $(WIRE_PROBE)/wire_probe.tsv
	for group in $(WIRE_PROBE_GROUPS); do tail -n +2 $(WIRE_PROBE)/$$group/wire_probe.tsv >> $(WIRE_PROBE)/wire_probe.tsv; done
	cat $(WIRE_PROBE)/wire_probe.txt

include flow/views.mk

# complete sign-off, hours; the own checks run after it whatever its verdict, and the target fails
# when either fails
SIGNOFF_ARGS ?=
signoff: flow-final
	verdict=0; $(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/lsr || verdict=$$?; \
	checks=0; $(MAKE) -k final-clock-check four-state scan-shift mode-switch-sdf views || checks=$$?; \
	if [ $$verdict -ne 0 ]; then echo "signoff: sign-off exited with status $$verdict"; exit 1; fi; \
	exit $$checks
