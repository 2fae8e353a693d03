VIEWS_BUILD ?= build/views
VIEWS_THREADS ?= 4
VIEWS_DATABASE ?= $(ROUTE_BUILD)/6_final.odb
VIEWS_GDS ?= $(ROUTE_BUILD)/6_final.gds
ECO_VIEWS_BUILD ?= $(VIEWS_BUILD)/$(DESIGN_TOP)_eco

INPUTS_views := flow/views.tcl $(FLOW_SETUP)

# finish.tcl writes the final database together with the GDS, which is the stage's target.
$(ROUTE_BUILD)/6_final.odb: $(ROUTE_BUILD)/6_final.gds ;
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.gds ;

# Each step keeps its log under logs/; on a failure the end of it is printed. Arguments: the
# revision's folder, name, database and GDS, then the log, the step and its own settings.
define views_step
	@mkdir -p $(1)/logs
	@echo "views: $(2) $(5)"
	@FLOW_THREADS=$(VIEWS_THREADS) VIEWS_BUILD=$(1) VIEWS_NAME=$(2) VIEWS_DATABASE=$(3) VIEWS_GDS=$(4) VIEWS_STEP=$(6) $(7) $(OPENROAD) flow/views.tcl > $(1)/logs/$(5).log 2>&1 || (tail -40 $(1)/logs/$(5).log; exit 1)
endef

# REVISION VIEWS
# Arguments: folder, name, final database, GDS and functional constraints. The shift
# constraints serve both revisions.
define revision_views
VIEW_$(2) := $(1)/$(2)
VIEW_FILES_$(2) := $$(addprefix $$(VIEW_$(2)),.gds .lef _slow.lib _fast.lib .v _power.v _slow.spef _fast.spef _func.sdc _shift.sdc)
SDC_$(2)_func := $(5)
SDC_$(2)_shift := constraints/shift.sdc
INPUTS_$(2)_views := $$(INPUTS_views)
INPUTS_$(2)_views_func := $$(INPUTS_views) $$(SDC_$(2)_func)
INPUTS_$(2)_views_shift := $$(INPUTS_views) $$(SDC_$(2)_shift)

$(1)/stamps/%: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(INPUTS_$(2)_$$*) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(VIEW_$(2)).gds: $(4) $(3) $(1)/stamps/views
	cp $(4) $$@

$$(VIEW_$(2)).lef: $(3) $(1)/stamps/views
	$$(call views_step,$(1),$(2),$(3),$(4),lef,lef)

$$(VIEW_$(2)).v $$(VIEW_$(2))_power.v &: $(3) $(1)/stamps/views
	$$(call views_step,$(1),$(2),$(3),$(4),netlist,netlist)

$$(VIEW_$(2))_slow.spef $$(VIEW_$(2))_fast.spef &: $(3) $(1)/stamps/views
	$$(call views_step,$(1),$(2),$(3),$(4),spef,spef)

$$(VIEW_$(2))_slow.lib $$(VIEW_$(2))_fast.lib: $$(VIEW_$(2))_%.lib: $$(VIEW_$(2))_%.spef $(3) $(1)/stamps/views_func
	$$(call views_step,$(1),$(2),$(3),$(4),liberty_$$*,liberty,VIEWS_CORNER=$$* VIEWS_SDC=$$(SDC_$(2)_func))

$$(VIEW_$(2))_func.sdc $$(VIEW_$(2))_shift.sdc: $$(VIEW_$(2))_%.sdc: $$(VIEW_$(2))_slow.spef $$(VIEW_$(2))_fast.spef $(3) $(1)/stamps/views_%
	$$(call views_step,$(1),$(2),$(3),$(4),sdc_$$*,sdc,VIEWS_MODE=$$* VIEWS_SDC=$$(SDC_$(2)_$$*))

$(1)/MANIFEST.txt: $$(VIEW_FILES_$(2)) $(1)/stamps/views
	$$(call views_step,$(1),$(2),$(3),$(4),manifest,manifest,VIEWS_FILES="$$(VIEW_FILES_$(2))")
endef

# The base revision in the folder itself, the ECO revision in a folder of its own. Inside the
# ECO views the block keeps its name, fathom_sic.
$(eval $(call revision_views,$(VIEWS_BUILD),$(DESIGN_TOP),$(VIEWS_DATABASE),$(VIEWS_GDS),constraints/func.sdc))
$(eval $(call revision_views,$(ECO_VIEWS_BUILD),$(DESIGN_TOP)_eco,$(ECO_BUILD)/6_final.odb,$(ECO_BUILD)/6_final.gds,constraints/func_eco.sdc))

.PHONY: views views-base views-eco
views: views-base views-eco
views-base: $(VIEWS_BUILD)/MANIFEST.txt
views-eco: $(ECO_VIEWS_BUILD)/MANIFEST.txt
