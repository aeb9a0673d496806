# AMMER-XBAR build

SHELL := /bin/bash
export TMPDIR ?= /tmp
CONFIG := signoff/ammer_xbar.toml
JOBS ?= 8

.PHONY: all ci check-function check-early fourstate model signoff handoff handoff-views check-handoff \
  check-antenna test-antenna-check test-handoff-check check-drc-extra floorplan-image clean \
  murphi-cases conn-cases rate-switch scan-shift arb-stream

all: handoff

-include flow/flow.mk
-include model/model.mk

# Run the checks that CI runs
ci: check-function flow-place check-early check-floorplan fourstate model-test

# Check the lock, the design, the bench, its mutants and coverage
check-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

# Check constraints on the placed database in every mode
check-early: flow-place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

# Check that no control output is unknown after reset
fourstate:
	bash tests/run_fourstate.sh

# Run the reference model's self-test
model-test:
	python3 tests/test_model.py

# Rebuild everything to GDS and the four rounds of the timing ECO on the
# routed design, then run the whole sign-off and the project's own scripts
# on the fourth round's layout, the final one (FINAL=eco judges the first
# round, FINAL=base the routed design before the ECO)
signoff: flow-eco
	JOBS=$(JOBS) CONFIG=$(CONFIG) bash scripts/run_signoff.sh

# Write the hand-off views of the final layout (GDS, LEF, netlists, SPEF,
# SDC and Liberty by mode and corner) into build/handoff and check them
# against each other. The SPEF files are the sign-off run's own extraction,
# so the views follow the sign-off; handoff-views writes them from the
# sign-off run that is already there.
handoff: signoff
	JOBS=$(JOBS) bash scripts/write_handoff.sh

handoff-views:
	JOBS=$(JOBS) bash scripts/write_handoff.sh

check-handoff:
	python3 scripts/check_handoff.py build/handoff

# Draw the final layout's floorplan with its cells coloured by unit
floorplan-image:
	ODB=$(FLOW_WORK)/results/ihp-sg13g2/ammer_xbar/$(FINAL)/6_final.odb DEF=$(FLOW_WORK)/floorplan_$(FINAL).def \
	  openroad -no_init -exit flow/write_def.tcl
	klayout -b -r flow/floorplan_image.py -rd def_file=$(FLOW_WORK)/floorplan_$(FINAL).def \
	  -rd netlist=$(FLOW_WORK)/results/ihp-sg13g2/ammer_xbar/base/1_2_yosys.v \
	  -rd units_report=$(FLOW_WORK)/reports/ihp-sg13g2/ammer_xbar/base/synth_units.txt \
	  -rd image=$(FLOW_WORK)/floorplan_$(FINAL).png

# Run the hand-off check on a moved pin and on another variant's database,
# on which it must fail
test-handoff-check:
	python3 tests/cases/handoff_check.py build/handoff build/handoff_case

# Run the kit's DRC with its extra rule sets on the final GDS
# A release leaves the extra sets out at this size, and two of them take
# hours, so this runs outside make signoff.
check-drc-extra:
	signoff run signoff/ammer_xbar_drc_extra.toml --only drc -j $(JOBS) --out build/signoff/drc_extra

# Antenna check of the final GDS with the kit's deck made stricter (also a
# part of make signoff), and the same check on a gate with no diode, on
# which it must fail
FINAL ?= eco4
check-antenna:
	bash scripts/check_antenna_strict.sh build/flow/results/ihp-sg13g2/ammer_xbar/$(FINAL)/6_final.gds \
	  ammer_xbar build/signoff/antenna_$(FINAL)

test-antenna-check:
	mkdir -p build/antenna_case
	$${PYTHON_EXE:-python3} tests/cases/antenna_gate.py build/antenna_case/case.gds
	! THREADS=2 bash scripts/check_antenna_strict.sh build/antenna_case/case.gds antenna_case build/antenna_case/check

clean:
	rm -rf build/*

# Run the directed bench of the model-checking traces
murphi-cases:
	bash tests/run_murphi_cases.sh

# Run the directed cases of the connection manager, route table and link state
conn-cases:
	JOBS=2 bash tests/run_conn_cases.sh

# Stream from a source from ARB_WON on, one dword a link cycle (fails on
# this RTL: the ingress buffer loses a dword behind the forwarded OPEN)
arb-stream:
	OUT=build/arb_stream bash tests/run_arb_stream.sh

# Run the rate switch simulation
rate-switch:
	bash tests/run_rate_switch.sh

# Shift a pattern through every scan chain of the placed netlist
scan-shift: flow-place
	bash tests/run_scan_shift.sh $(PLACED_ODB)
