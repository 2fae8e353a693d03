XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
XCHECK_RTL ?= $(XCHECK_ROOT)/rtl
XCHECK_BUILD ?= $(XCHECK_ROOT)/build/xcheck
XCHECK_SOURCES := $(XCHECK_ROOT)/tb/xcheck/fathom_sic_xcheck_tb.sv $(XCHECK_ROOT)/tb/xcheck/ICGx1_ASAP7_75t_L.v \
  $(wildcard $(XCHECK_RTL)/*.sv) $(wildcard $(XCHECK_RTL)/macros/*.v)

.PHONY: xcheck

# Icarus reports each always_comb that reads part of a vector, so its messages go to a log.
# The run has two minutes, and a log without XCHECK PASS fails.
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@iverilog -g2012 -s fathom_sic_xcheck_tb -o $(XCHECK_BUILD)/xcheck.vvp $(XCHECK_SOURCES) \
	  2> $(XCHECK_BUILD)/compile.log || { cat $(XCHECK_BUILD)/compile.log; echo "XCHECK FAIL: the bench does not build"; exit 1; }
	@cd $(XCHECK_ROOT) && timeout 120 vvp -n $(XCHECK_BUILD)/xcheck.vvp > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	  cat $(XCHECK_BUILD)/xcheck.log; \
	  if ! grep -qx 'XCHECK PASS' $(XCHECK_BUILD)/xcheck.log; then \
	    echo "XCHECK FAIL: see $(XCHECK_BUILD)/xcheck.log"; exit 1; \
	  fi
