ECO_BUILD ?= build/eco
ECO_THREADS ?= 4
ECO_START ?= 6_final
ECO_SIGNOFF_CONFIG := signoff/fathom_sic_eco.toml

export ECO_BUILD

$(ECO_BUILD)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage keeps its log; on a failure the end of it is printed.
define eco_stage
	@mkdir -p $(ECO_BUILD)
	@echo "eco: $(1)"
	@FLOW_THREADS=$(ECO_THREADS) $(2) > $(ECO_BUILD)/$(1).log 2>&1 || (tail -40 $(ECO_BUILD)/$(1).log; exit 1)
	@grep -h "^[0-9a-z_]*: " $(ECO_BUILD)/$(1).log || true
endef

# The ECO reads the base revision's final database and its SPEF, both made with its GDS. The
# shift-mode hold cells come first, in a session of their own.
INPUTS_eco_groute := eco/shift_hold.tcl eco/eco.tcl flow/wire_rc.tcl flow/hold.tcl flow/reroute.tcl constraints/func_eco.sdc constraints/shift.sdc $(FLOW_SETUP)
$(ECO_BUILD)/eco_groute.odb: $(ROUTE_BUILD)/6_final.gds $(ECO_BUILD)/stamps/eco_groute
	$(call eco_stage,eco_shift_hold,ECO_START=$(ECO_START) $(OPENROAD) eco/shift_hold.tcl)
	$(call eco_stage,eco_groute,ECO_START=$(ECO_START) $(OPENROAD) eco/eco.tcl)

INPUTS_eco_route := eco/route.tcl $(FLOW_SETUP)
$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/eco_groute.odb $(ECO_BUILD)/stamps/eco_route
	$(call eco_stage,eco_route,$(OPENROAD) eco/route.tcl)

# Flavour swaps on the routed ECO's extraction under its own budgets: no routing.
INPUTS_eco_trim := eco/trim.tcl flow/post_route.tcl flow/route.tcl flow/hold.tcl flow/reroute.tcl constraints/func_eco.sdc $(FLOW_SETUP)
$(ECO_BUILD)/eco_trim.odb: $(ECO_BUILD)/eco_route.odb $(ECO_BUILD)/stamps/eco_trim
	$(call eco_stage,eco_trim,ROUTE_BUILD=$(ECO_BUILD) ROUTE_STAGE=eco_trim $(OPENROAD) eco/trim.tcl)

# The base finish stage, run on the ECO's folder: fill, final database, DEF, netlist, GDS,
# picture and SPEF.
INPUTS_eco_final := flow/finish.tcl flow/picture.py $(TIMING_SETUP)
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/eco_trim.odb $(ECO_BUILD)/stamps/eco_final
	$(call eco_stage,eco_final,ROUTE_BUILD=$(ECO_BUILD) FINISH_FROM=eco_trim $(OPENROAD) flow/finish.tcl)

INPUTS_eco_timing := eco/timing.tcl constraints/func_eco.sdc constraints/shift.sdc $(FLOW_SETUP)
$(ECO_BUILD)/reports/eco_timing.txt: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/stamps/eco_timing
	$(call eco_stage,eco_timing_func,ECO_MODE=func $(OPENROAD) eco/timing.tcl)
	$(call eco_stage,eco_timing_shift,ECO_MODE=shift $(OPENROAD) eco/timing.tcl)
	@grep -h "^eco_timing: " $(ECO_BUILD)/eco_timing_func.log $(ECO_BUILD)/eco_timing_shift.log > $@

.PHONY: eco-route eco-trim eco-finish eco-timing eco-check eco-signoff
eco-route: $(ECO_BUILD)/eco_route.odb
eco-trim: $(ECO_BUILD)/eco_trim.odb
eco-finish: $(ECO_BUILD)/6_final.gds
eco-timing: $(ECO_BUILD)/reports/eco_timing.txt

# The change count against the specification's 4%, frozen cells and the out_* pins; it fails
# on a miss.
eco-check: $(ECO_BUILD)/6_final.gds
	openroad -python -no_splash -exit checks/eco_changes.py $(ROUTE_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb

eco-signoff: eco-finish eco-timing views-eco
	@status=0; \
	$(MAKE) eco-check || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_THREADS) $(SIGNOFF_ARGS) --out $(ECO_BUILD)/signoff || status=1; \
	exit $$status
