ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -y $(ROOT)/rtl -y $(ROOT)/rtl/macros -y $(ROOT)/tb/unit +libext+.sv+.v

BENCHES := regs_tb input_tb gram_store_tb

.PHONY: all $(BENCHES)

all: $(BENCHES)

$(BUILD)/%/sim: %.sv $(wildcard $(ROOT)/rtl/*.sv)
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --top-module $* -Mdir $(BUILD)/$* -o sim $<

# hclk and core_clk at the specification's periods, then at unrelated ones
regs_tb: $(BUILD)/regs_tb/sim
	$< | tee $(BUILD)/regs_tb/run1.log | grep -q "^PASS"
	$< +hclk_ps=3713 +core_ps=1130 | tee $(BUILD)/regs_tb/run2.log | grep -q "^PASS"
	$< +hclk_ps=1001 +core_ps=2900 | tee $(BUILD)/regs_tb/run3.log | grep -q "^PASS"

input_tb: $(BUILD)/input_tb/sim
	$< +seed=1 | tee $(BUILD)/input_tb/run1.log | grep -q "^PASS"
	$< +seed=2 | tee $(BUILD)/input_tb/run2.log | grep -q "^PASS"

gram_store_tb: $(BUILD)/gram_store_tb/sim
	$< +seed=1 | tee $(BUILD)/gram_store_tb/run1.log | grep -q "^PASS"
	$< +seed=2 | tee $(BUILD)/gram_store_tb/run2.log | grep -q "^PASS"
