SHELL := /bin/bash

include flow/flow.mk
include flow/route.mk
include tb/xcheck/xcheck.mk
include tb/scan/scan.mk
include eco/eco.mk
include flow/views.mk

SIGNOFF_CONFIG := signoff/fathom_sic.toml
PLACED := $(FLOW_BUILD)/3_3_place.odb

.PHONY: synth floorplan global place early checks gate-copies-bad model-test flow-test ci signoff clean

synth: flow-synth
floorplan: flow-floorplan
global: flow-global
place: flow-place

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(PLACED) --out $(FLOW_BUILD)/early

# Each check reads a database in OpenROAD's Python and exits non-zero on a miss; all run.
CHECK := openroad -python -no_splash -exit
checks: $(PLACED)
	@status=0; \
	$(CHECK) checks/utilization.py $(FLOW_BUILD)/2_2_floorplan.odb || status=1; \
	for check in pins macros layers vt_mix gate_copies; do $(CHECK) checks/$$check.py $(PLACED) || status=1; done; \
	$(CHECK) checks/scan.py $(PLACED) $(FLOW_BUILD)/sync_first_stages.txt || status=1; \
	exit $$status

# The gate-copy check must fail once on a copy whose enable is moved to another gate's (exit 1;
# 2 is a gate that the database lacks).
BAD_GATE ?= u_inverse.u_clock_gate.u_cell_r41
gate-copies-bad: $(PLACED)
	@$(CHECK) checks/gate_copies.py $(PLACED) --break-copy $(BAD_GATE); status=$$?; \
	if [ $$status -eq 1 ]; then echo "gate-copies-bad: the moved enable fails as it must"; \
	else echo "gate-copies-bad: FAIL, exit $$status where the moved enable must fail"; exit 1; fi

model-test:
	python3 -m pytest -q model/tests

# The flow's own Python steps on small inputs (flow/tests).
flow-test:
	python3 -m pytest -q flow/tests

# HAND-OFF TABLES
# Pin tables of both revisions' final databases into doc/, and summaries of their sign-off runs
# into runs/. Each stops on a missing database, report or section, and on a pin that is not on
# exactly one edge. SIGNOFF_RUN and ECO_SIGNOFF_RUN name the runs in the summaries.
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)
ECO_SIGNOFF_OUT ?= $(ECO_BUILD)/signoff
.PHONY: pin-tables summaries
pin-tables: $(ROUTE_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	$(CHECK) flow/pin_table.py $(ROUTE_BUILD)/6_final.odb doc/pins_$(DESIGN_TOP).rst $(DESIGN_TOP)
	$(CHECK) flow/pin_table.py $(ECO_BUILD)/6_final.odb doc/pins_$(DESIGN_TOP)_eco.rst $(DESIGN_TOP)_eco

summaries:
	python3 flow/summary.py $(SIGNOFF_OUT) runs/summary_$(DESIGN_TOP).rst --name $(DESIGN_TOP) $(if $(SIGNOFF_RUN),--run $(SIGNOFF_RUN))
	python3 flow/summary.py $(ECO_SIGNOFF_OUT) runs/summary_$(DESIGN_TOP)_eco.rst --name $(DESIGN_TOP)_eco $(if $(ECO_SIGNOFF_RUN),--run $(ECO_SIGNOFF_RUN))

# CI: the sign-off command's source checks, the flow through global placement and scan
# stitching in a build folder of its own, the early sign-off run on that database, and the
# floorplan and scan checks and the scan-shift simulation on it. Placement there skips its timing-driven passes, which saves
# seven minutes: what CI judges on this database (constraints, taps, macros, pins, chains) does
# not depend on them.
CI_BUILD := $(FLOW_BUILD)/ci
GLOBAL := $(CI_BUILD)/3_2_chains.odb
.PHONY: ci-sources ci-flow ci-early ci-checks ci-scan
ci:
	bash .ci/steps.sh

ci-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-flow:
	$(MAKE) flow-global FLOW_BUILD=$(CI_BUILD) FLOW_TIMING_DRIVEN=0

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(GLOBAL) --out $(CI_BUILD)/early

ci-checks:
	$(MAKE) checks FLOW_BUILD=$(CI_BUILD) PLACED=$(GLOBAL)

ci-scan:
	$(MAKE) scan-sim NETLIST_ODB=$(GLOBAL) SCAN_BUILD=$(CI_BUILD)/scan

# The whole run: every stage to GDS for both revisions, the hand-off views, the own checks and
# the sign-off command on each revision. The own checks run on the final databases; a miss stops
# the run only after all have run. SIGNOFF_ARGS=--record renews runs/signoff.csv. The two
# revisions and the base views are separate targets, so that 'make -k -j 3 signoff' signs off
# the base while its views are written and the ECO revision is routed (eco-signoff, with
# ECO_THREADS). The sign-off command reads no view.
.PHONY: signoff-base
signoff: signoff-base views-base eco-signoff

# The placement reports and the IR stage are prerequisites too: the IR stage writes the supply
# feed points that sign-off's rebuilt check compares with signoff/fathom_sic.power.toml, and the
# routing stages alone do not build it.
# The own checks run beside the sign-off command, into a log of their own that is printed at the
# end; a miss in either fails the target.
SIGNOFF_JOBS ?= $(FLOW_THREADS)
signoff-base: finish $(FLOW_BUILD)/reports/place_summary.txt $(FLOW_BUILD)/reports/ir_summary.txt
	@status=0; \
	( own=0; \
	  $(MAKE) checks PLACED=$(ROUTE_BUILD)/6_final.odb || own=1; \
	  $(MAKE) gate-copies-bad PLACED=$(ROUTE_BUILD)/6_final.odb || own=1; \
	  $(MAKE) skew || own=1; \
	  $(MAKE) skew-routed || own=1; \
	  $(MAKE) xcheck || own=1; \
	  $(MAKE) scan-sim NETLIST_ODB=$(ROUTE_BUILD)/6_final.odb || own=1; \
	  exit $$own ) > $(ROUTE_BUILD)/own_checks.log 2>&1 & own_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own_pid || { status=1; echo "signoff-base: an own check failed"; }; \
	cat $(ROUTE_BUILD)/own_checks.log; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD) $(ROUTE_BUILD) $(ECO_BUILD)
