FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_PLACE_DENSITY ?= 0.60
FLOW_TIMING_DRIVEN ?= 1
DESIGN_TOP ?= fathom_sic
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export FLOW_BUILD FLOW_THREADS FLOW_PLACE_DENSITY FLOW_TIMING_DRIVEN DESIGN_TOP RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit
FLOW_SETUP := flow/setup.tcl flow/libraries.tcl
TIMING_SETUP := $(FLOW_SETUP) constraints/func.sdc

# CONTENT STAMPS
# A stage depends on a stamp of its source files, rewritten only when their content changes, so
# that a checkout laid anew (new dates, same content) redoes no stage. A missing source fails.
.PHONY: FORCE
FORCE:
$(FLOW_BUILD)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage keeps its log; on a failure the end of it is printed.
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@echo "flow: $(1)"
	@$(2) > $(FLOW_BUILD)/$(1).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1).log; exit 1)
	@grep -h "^[a-z]*: " $(FLOW_BUILD)/$(1).log || true
endef

INPUTS_1_synth := $(RTL_FILES) flow/synth.tcl flow/abc.script flow/libraries.tcl
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/1_synth
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

INPUTS_2_1_scan := flow/scan.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/2_1_scan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/stamps/2_1_scan
	$(call run_stage,2_1_scan,$(OPENROAD) flow/scan.tcl)

INPUTS_2_2_floorplan := flow/floorplan.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/2_2_floorplan.odb: $(FLOW_BUILD)/2_1_scan.odb $(FLOW_BUILD)/stamps/2_2_floorplan
	$(call run_stage,2_2_floorplan,$(OPENROAD) flow/floorplan.tcl)

INPUTS_2_3_macros := flow/macros.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/2_2_floorplan.odb $(FLOW_BUILD)/stamps/2_3_macros
	$(call run_stage,2_3_macros,$(OPENROAD) flow/macros.tcl)

INPUTS_2_4_pins := flow/pins.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/2_4_pins.odb: $(FLOW_BUILD)/2_3_macros.odb $(FLOW_BUILD)/stamps/2_4_pins
	$(call run_stage,2_4_pins,$(OPENROAD) flow/pins.tcl)

INPUTS_2_5_power := flow/power.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/2_5_power.odb: $(FLOW_BUILD)/2_4_pins.odb $(FLOW_BUILD)/stamps/2_5_power
	$(call run_stage,2_5_power,$(OPENROAD) flow/power.tcl)

INPUTS_3_1_global := flow/global_place.tcl $(TIMING_SETUP)
$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_5_power.odb $(FLOW_BUILD)/stamps/3_1_global
	$(call run_stage,3_1_global,$(OPENROAD) flow/global_place.tcl)

INPUTS_3_2_chains := flow/scan_chains.tcl $(TIMING_SETUP)
$(FLOW_BUILD)/3_2_chains.odb: $(FLOW_BUILD)/3_1_global.odb $(FLOW_BUILD)/stamps/3_2_chains
	$(call run_stage,3_2_chains,$(OPENROAD) flow/scan_chains.tcl)

INPUTS_3_3_place := flow/place.tcl $(TIMING_SETUP)
$(FLOW_BUILD)/3_3_place.odb: $(FLOW_BUILD)/3_2_chains.odb $(FLOW_BUILD)/stamps/3_3_place
	$(call run_stage,3_3_place,$(OPENROAD) flow/place.tcl)

INPUTS_3_4_reports := flow/reports.tcl flow/picture.py $(TIMING_SETUP)
$(FLOW_BUILD)/reports/place_summary.txt: $(FLOW_BUILD)/3_3_place.odb $(FLOW_BUILD)/stamps/3_4_reports
	$(call run_stage,3_4_reports,$(OPENROAD) flow/reports.tcl)

INPUTS_3_5_ir := flow/ir.tcl flow/bumps.tcl $(TIMING_SETUP)
$(FLOW_BUILD)/reports/ir_summary.txt: $(FLOW_BUILD)/3_3_place.odb $(FLOW_BUILD)/stamps/3_5_ir
	$(call run_stage,3_5_ir,$(OPENROAD) flow/ir.tcl)

.PHONY: flow-synth flow-floorplan flow-global flow-place
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_5_power.odb
flow-global: $(FLOW_BUILD)/3_2_chains.odb
flow-place: $(FLOW_BUILD)/3_3_place.odb $(FLOW_BUILD)/reports/place_summary.txt $(FLOW_BUILD)/reports/ir_summary.txt
