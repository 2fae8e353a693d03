VIEWS_BUILD ?= build/views
VIEWS_THREADS ?= 4
VIEWS_DATABASE ?= $(ROUTE_BUILD)/6_final.odb
VIEWS_GDS ?= $(ROUTE_BUILD)/6_final.gds

export VIEWS_BUILD VIEWS_DATABASE VIEWS_GDS

VIEW := $(VIEWS_BUILD)/$(DESIGN_TOP)
VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW).v $(VIEW)_power.v \
  $(VIEW)_slow.spef $(VIEW)_fast.spef $(VIEW)_func.sdc $(VIEW)_shift.sdc

$(VIEWS_BUILD)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_views := flow/views.tcl $(FLOW_SETUP)
INPUTS_views_func := $(INPUTS_views) constraints/func.sdc
INPUTS_views_shift := $(INPUTS_views) constraints/shift.sdc
VIEW_DEPENDS := $(VIEWS_DATABASE) $(VIEWS_BUILD)/stamps/views

# Each step keeps its log under logs/; on a failure the end of it is printed.
define views_step
	@mkdir -p $(VIEWS_BUILD)/logs
	@echo "views: $(1)"
	@FLOW_THREADS=$(VIEWS_THREADS) VIEWS_STEP=$(2) $(3) $(OPENROAD) flow/views.tcl > $(VIEWS_BUILD)/logs/$(1).log 2>&1 || (tail -40 $(VIEWS_BUILD)/logs/$(1).log; exit 1)
endef

# finish.tcl writes the final database together with the GDS, which is the stage's target.
$(ROUTE_BUILD)/6_final.odb: $(ROUTE_BUILD)/6_final.gds ;

$(VIEW).gds: $(VIEWS_GDS) $(VIEW_DEPENDS)
	cp $(VIEWS_GDS) $@

$(VIEW).lef: $(VIEW_DEPENDS)
	$(call views_step,lef,lef)

$(VIEW).v $(VIEW)_power.v &: $(VIEW_DEPENDS)
	$(call views_step,netlist,netlist)

$(VIEW)_slow.spef $(VIEW)_fast.spef &: $(VIEW_DEPENDS)
	$(call views_step,spef,spef)

$(VIEW)_slow.lib $(VIEW)_fast.lib: $(VIEW)_%.lib: $(VIEW)_%.spef $(VIEWS_DATABASE) $(VIEWS_BUILD)/stamps/views_func
	$(call views_step,liberty_$*,liberty,VIEWS_CORNER=$*)

$(VIEW)_func.sdc $(VIEW)_shift.sdc: $(VIEW)_%.sdc: $(VIEW)_slow.spef $(VIEW)_fast.spef $(VIEWS_DATABASE) $(VIEWS_BUILD)/stamps/views_%
	$(call views_step,sdc_$*,sdc,VIEWS_MODE=$*)

$(VIEWS_BUILD)/MANIFEST.txt: $(VIEW_FILES) $(VIEWS_BUILD)/stamps/views
	$(call views_step,manifest,manifest,VIEWS_FILES="$(VIEW_FILES)")

.PHONY: views
views: $(VIEWS_BUILD)/MANIFEST.txt
