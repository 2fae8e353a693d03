FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_UTILIZATION ?= 0.50
FLOW_PLACE_DENSITY ?= 0.60
FLOW_TIMING_DRIVEN ?= 1
DESIGN_TOP ?= fathom_sic
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export FLOW_BUILD FLOW_THREADS FLOW_UTILIZATION FLOW_PLACE_DENSITY FLOW_TIMING_DRIVEN DESIGN_TOP RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit
FLOW_SETUP := flow/setup.tcl flow/libraries.tcl
TIMING_SETUP := $(FLOW_SETUP) constraints/func.sdc

# Each stage keeps its log; on a failure the end of it is printed.
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@echo "flow: $(1)"
	@$(2) > $(FLOW_BUILD)/$(1).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1).log; exit 1)
	@grep -h "^[a-z]*: " $(FLOW_BUILD)/$(1).log || true
endef

$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/libraries.tcl
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

$(FLOW_BUILD)/2_1_scan.odb: $(FLOW_BUILD)/1_synth.v flow/scan.tcl $(FLOW_SETUP)
	$(call run_stage,2_1_scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_BUILD)/2_2_floorplan.odb: $(FLOW_BUILD)/2_1_scan.odb flow/floorplan.tcl $(FLOW_SETUP)
	$(call run_stage,2_2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/2_2_floorplan.odb flow/macros.tcl $(FLOW_SETUP)
	$(call run_stage,2_3_macros,$(OPENROAD) flow/macros.tcl)

$(FLOW_BUILD)/2_4_pins.odb: $(FLOW_BUILD)/2_3_macros.odb flow/pins.tcl $(FLOW_SETUP)
	$(call run_stage,2_4_pins,$(OPENROAD) flow/pins.tcl)

$(FLOW_BUILD)/2_5_power.odb: $(FLOW_BUILD)/2_4_pins.odb flow/power.tcl $(FLOW_SETUP)
	$(call run_stage,2_5_power,$(OPENROAD) flow/power.tcl)

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_5_power.odb flow/global_place.tcl $(TIMING_SETUP)
	$(call run_stage,3_1_global,$(OPENROAD) flow/global_place.tcl)

$(FLOW_BUILD)/3_2_chains.odb: $(FLOW_BUILD)/3_1_global.odb flow/scan_chains.tcl $(TIMING_SETUP)
	$(call run_stage,3_2_chains,$(OPENROAD) flow/scan_chains.tcl)

$(FLOW_BUILD)/3_3_place.odb: $(FLOW_BUILD)/3_2_chains.odb flow/place.tcl $(TIMING_SETUP)
	$(call run_stage,3_3_place,$(OPENROAD) flow/place.tcl)

$(FLOW_BUILD)/reports/place_summary.txt: $(FLOW_BUILD)/3_3_place.odb flow/reports.tcl flow/picture.py $(TIMING_SETUP)
	$(call run_stage,3_4_reports,$(OPENROAD) flow/reports.tcl)

$(FLOW_BUILD)/reports/ir_summary.txt: $(FLOW_BUILD)/3_3_place.odb flow/ir.tcl flow/bumps.tcl $(TIMING_SETUP)
	$(call run_stage,3_5_ir,$(OPENROAD) flow/ir.tcl)

.PHONY: flow-synth flow-floorplan flow-global flow-place
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_5_power.odb
flow-global: $(FLOW_BUILD)/3_2_chains.odb
flow-place: $(FLOW_BUILD)/3_3_place.odb $(FLOW_BUILD)/reports/place_summary.txt $(FLOW_BUILD)/reports/ir_summary.txt
