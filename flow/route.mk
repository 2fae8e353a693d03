ROUTE_BUILD ?= build/route
ROUTE_THREADS ?= 8

export ROUTE_BUILD

$(ROUTE_BUILD)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage keeps its log; on a failure the end of it is printed.
define route_stage
	@mkdir -p $(ROUTE_BUILD)
	@echo "route: $(1)"
	@FLOW_THREADS=$(ROUTE_THREADS) ROUTE_STAGE=$(1) $(2) > $(ROUTE_BUILD)/$(1).log 2>&1 || (tail -40 $(ROUTE_BUILD)/$(1).log; exit 1)
	@grep -h "^[0-9a-z_]*: " $(ROUTE_BUILD)/$(1).log || true
endef

# The placed database is copied, so that placement can be rebuilt while routing runs.
$(ROUTE_BUILD)/3_3_place.odb: $(FLOW_BUILD)/3_3_place.odb
	@mkdir -p $(ROUTE_BUILD)
	cp $< $@

INPUTS_4_1_cts := flow/cts.tcl checks/skew.py $(TIMING_SETUP)
$(ROUTE_BUILD)/4_1_cts.odb: $(ROUTE_BUILD)/3_3_place.odb $(ROUTE_BUILD)/stamps/4_1_cts
	$(call route_stage,4_1_cts,$(OPENROAD) flow/cts.tcl)

INPUTS_4_2_cts_repair := flow/cts.tcl flow/wire_rc.tcl checks/skew.py $(TIMING_SETUP)
$(ROUTE_BUILD)/4_2_cts_repair.odb: $(ROUTE_BUILD)/4_1_cts.odb $(ROUTE_BUILD)/stamps/4_2_cts_repair
	$(call route_stage,4_2_cts_repair,$(OPENROAD) flow/cts.tcl)

# Hold in the shift mode, from the ports, in a session with the shift constraints alone.
INPUTS_4_3_shift_hold := flow/shift_hold.tcl flow/hold.tcl constraints/shift.sdc $(FLOW_SETUP)
$(ROUTE_BUILD)/4_3_shift_hold.odb: $(ROUTE_BUILD)/4_2_cts_repair.odb $(ROUTE_BUILD)/stamps/4_3_shift_hold
	$(call route_stage,4_3_shift_hold,$(OPENROAD) flow/shift_hold.tcl)

INPUTS_5_0_balance := flow/route.tcl flow/clock_balance.tcl checks/skew.py $(TIMING_SETUP)
$(ROUTE_BUILD)/5_0_balance.odb: $(ROUTE_BUILD)/4_3_shift_hold.odb $(ROUTE_BUILD)/stamps/5_0_balance
	$(call route_stage,5_0_balance,$(OPENROAD) flow/route.tcl)

INPUTS_5_1_groute := flow/route.tcl flow/wire_rc.tcl $(TIMING_SETUP)
$(ROUTE_BUILD)/5_1_groute.odb: $(ROUTE_BUILD)/5_0_balance.odb $(ROUTE_BUILD)/stamps/5_1_groute
	$(call route_stage,5_1_groute,$(OPENROAD) flow/route.tcl)

INPUTS_5_2_droute := flow/route.tcl $(TIMING_SETUP)
$(ROUTE_BUILD)/5_2_droute.odb: $(ROUTE_BUILD)/5_1_groute.odb $(ROUTE_BUILD)/stamps/5_2_droute
	$(call route_stage,5_2_droute,$(OPENROAD) flow/route.tcl)

INPUTS_5_3_eco := flow/post_route.tcl flow/wire_rc.tcl flow/hold.tcl flow/reroute.tcl flow/route.tcl $(TIMING_SETUP)
$(ROUTE_BUILD)/5_3_eco.odb: $(ROUTE_BUILD)/5_2_droute.odb $(ROUTE_BUILD)/stamps/5_3_eco
	$(call route_stage,5_3_eco,$(OPENROAD) flow/post_route.tcl)

# A second round of the same repair on the first round's routes (flow/final_repair.tcl).
INPUTS_5_4_eco := flow/final_repair.tcl flow/post_route.tcl flow/wire_rc.tcl flow/hold.tcl flow/reroute.tcl flow/route.tcl $(TIMING_SETUP)
$(ROUTE_BUILD)/5_4_eco.odb: $(ROUTE_BUILD)/5_3_eco.odb $(ROUTE_BUILD)/stamps/5_4_eco
	$(call route_stage,5_4_eco,$(OPENROAD) flow/final_repair.tcl)

# Slew and capacitance repair on the extraction with cut resistance, and routing again
# (flow/slew_repair.tcl).
INPUTS_5_4_slew := flow/slew_repair.tcl flow/post_route.tcl flow/wire_rc.tcl flow/hold.tcl flow/reroute.tcl flow/route.tcl $(TIMING_SETUP)
$(ROUTE_BUILD)/5_4_slew.odb: $(ROUTE_BUILD)/5_4_eco.odb $(ROUTE_BUILD)/stamps/5_4_slew
	$(call route_stage,5_4_slew,$(OPENROAD) flow/slew_repair.tcl)

# The clock trim by flavour on the slew stage's routes (flow/vt_trim.tcl): no routing.
INPUTS_5_5_trim := flow/vt_trim.tcl flow/vt_trim.py flow/post_route.tcl flow/clock_balance.tcl flow/hold.tcl flow/reroute.tcl flow/route.tcl $(TIMING_SETUP)
$(ROUTE_BUILD)/5_5_trim.odb: $(ROUTE_BUILD)/5_4_slew.odb $(ROUTE_BUILD)/stamps/5_5_trim
	$(call route_stage,5_5_trim,$(OPENROAD) flow/vt_trim.tcl)

# Hold in a new session after the trim, with the port budgets set on the trimmed tree, and
# routing again where it changed nets (flow/hold_round.tcl).
INPUTS_5_5_hold := flow/hold_round.tcl flow/post_route.tcl flow/wire_rc.tcl flow/hold.tcl flow/reroute.tcl flow/route.tcl $(TIMING_SETUP)
$(ROUTE_BUILD)/5_5_hold.odb: $(ROUTE_BUILD)/5_5_trim.odb $(ROUTE_BUILD)/stamps/5_5_hold
	$(call route_stage,5_5_hold,$(OPENROAD) flow/hold_round.tcl)

# Setup by flavour on the hold stage's extraction: no routing (flow/setup_swap.tcl).
INPUTS_5_5_setup := flow/setup_swap.tcl flow/post_route.tcl flow/hold.tcl flow/reroute.tcl flow/route.tcl $(TIMING_SETUP)
$(ROUTE_BUILD)/5_5_setup.odb: $(ROUTE_BUILD)/5_5_hold.odb $(ROUTE_BUILD)/stamps/5_5_setup
	$(call route_stage,5_5_setup,$(OPENROAD) flow/setup_swap.tcl)

# Router patches that meet supply shapes, and the wires around them (flow/wire_patch.tcl).
INPUTS_5_6_patch := flow/wire_patch.tcl $(FLOW_SETUP)
$(ROUTE_BUILD)/5_6_patch.odb: $(ROUTE_BUILD)/5_5_setup.odb $(ROUTE_BUILD)/stamps/5_6_patch
	$(call route_stage,5_6_patch,$(OPENROAD) flow/wire_patch.tcl)

INPUTS_6_final := flow/finish.tcl flow/picture.py $(TIMING_SETUP)
$(ROUTE_BUILD)/6_final.gds: $(ROUTE_BUILD)/5_6_patch.odb $(ROUTE_BUILD)/stamps/6_final
	$(call route_stage,6_final,$(OPENROAD) flow/finish.tcl)

# The tree stage's skew check; it fails on a miss of the specification's 80 ps or 30 ps.
.PHONY: cts groute droute eco slew trim hold setup patch finish skew
cts: $(ROUTE_BUILD)/4_2_cts_repair.odb
groute: $(ROUTE_BUILD)/5_1_groute.odb
droute: $(ROUTE_BUILD)/5_2_droute.odb
eco: $(ROUTE_BUILD)/5_4_eco.odb
slew: $(ROUTE_BUILD)/5_4_slew.odb
trim: $(ROUTE_BUILD)/5_5_trim.odb
hold: $(ROUTE_BUILD)/5_5_hold.odb
setup: $(ROUTE_BUILD)/5_5_setup.odb
patch: $(ROUTE_BUILD)/5_6_patch.odb
finish: $(ROUTE_BUILD)/6_final.gds

skew: $(ROUTE_BUILD)/4_2_cts_repair.odb
	python3 checks/skew.py $(ROUTE_BUILD)/reports/4_2_cts_repair_arrivals.tsv

# The same check on the routed tree: every sink's arrival on the final database with the flow's
# extraction (flow/routed_skew.tcl). It fails on the specification's 80 ps and 30 ps as well.
INPUTS_routed_skew := flow/routed_skew.tcl flow/clock_balance.tcl checks/skew.py $(TIMING_SETUP)
ROUTED_ARRIVALS := $(ROUTE_BUILD)/reports/6_final_arrivals.tsv
$(ROUTED_ARRIVALS): $(ROUTE_BUILD)/6_final.gds $(ROUTE_BUILD)/stamps/routed_skew
	@mkdir -p $(@D)
	@FLOW_THREADS=4 SKEW_DATABASE=$(ROUTE_BUILD)/6_final.odb SKEW_SPEF=$(ROUTE_BUILD)/6_final.spef SKEW_ARRIVALS=$@ $(OPENROAD) flow/routed_skew.tcl > $(ROUTE_BUILD)/routed_skew.log 2>&1 || (tail -40 $(ROUTE_BUILD)/routed_skew.log; exit 1)

.PHONY: skew-routed
skew-routed: $(ROUTED_ARRIVALS)
	python3 checks/skew.py $(ROUTED_ARRIVALS)
