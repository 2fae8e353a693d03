NETLIST_ODB ?= build/route/6_final.odb
SCAN_BUILD ?= build/scan
SCAN_TIMEOUT ?= 900
SCAN_MODELS := $(SCAN_BUILD)/cells.v tb/xcheck/ICGx1_ASAP7_75t_L.v $(sort $(wildcard rtl/macros/*.v))
SCAN_CHECK := python3 tb/scan/scan_shift.py --bench tb/scan/scan_shift_tb.sv --models $(SCAN_MODELS) \
  --timeout $(SCAN_TIMEOUT)

.PHONY: scan-sim scan-sim-bad scan-netlist

$(SCAN_BUILD)/cells.v: tb/scan/cells.tcl flow/libraries.tcl
	@mkdir -p $(SCAN_BUILD)
	@SCAN_BUILD=$(SCAN_BUILD) yosys -q -l $(SCAN_BUILD)/cells.log -c tb/scan/cells.tcl

# The database is copied first, because the flow may write it again while the netlist is taken.
scan-netlist:
	@mkdir -p $(SCAN_BUILD)
	@test -f $(NETLIST_ODB) || { echo "scan: FAIL no database $(NETLIST_ODB)"; echo "SCAN SHIFT FAIL"; exit 1; }
	@cp $(NETLIST_ODB) $(SCAN_BUILD)/design.odb
	@SCAN_DATABASE=$(SCAN_BUILD)/design.odb SCAN_NETLIST=$(SCAN_BUILD)/netlist.v \
	  openroad -no_init -no_splash -exit -threads 1 tb/scan/write_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/netlist.log; echo "SCAN SHIFT FAIL"; exit 1; }
	@grep "^scan: " $(SCAN_BUILD)/netlist.log

scan-sim: scan-netlist $(SCAN_BUILD)/cells.v
	@$(SCAN_CHECK) --work $(SCAN_BUILD)/shift $(SCAN_BUILD)/netlist.v > $(SCAN_BUILD)/scan_sim.txt; \
	status=$$?; \
	cat $(SCAN_BUILD)/scan_sim.txt; \
	exit $$status

# The broken copy has three faults, and each must be found by its own part of the check: the
# swap in chain 3 by the flop count, the tied SE in chain 5 by the unknown bits it lets in, and
# the falling-edge flop in chain 1 by wrong bits.
SCAN_BAD := $(SCAN_BUILD)/bad
scan-sim-bad: scan-netlist $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BAD)
	@python3 tb/scan/broken_netlist.py $(SCAN_BUILD)/netlist.v $(SCAN_BAD)/netlist.v --models $(SCAN_MODELS) \
	  --swap 3 --enable 5 --edge 1
	@$(SCAN_CHECK) --work $(SCAN_BAD) $(SCAN_BAD)/netlist.v > $(SCAN_BAD)/scan_sim.txt; \
	cat $(SCAN_BAD)/scan_sim.txt; \
	if [ "$$(tail -1 $(SCAN_BAD)/scan_sim.txt)" = "SCAN SHIFT FAIL" ] \
	  && grep -q "^scan: FAIL [0-9]* of [0-9]* scan flops in complete chains" $(SCAN_BAD)/scan_sim.txt \
	  && grep -q "^scan: chain 5,.*unknown bits.*FAIL" $(SCAN_BAD)/scan_sim.txt \
	  && grep -q "^scan: chain 1,.*wrong bits.*FAIL" $(SCAN_BAD)/scan_sim.txt; then \
	  echo "scan-sim-bad: the broken netlist fails as it must"; \
	else \
	  echo "scan-sim-bad: FAIL, a fault of the broken netlist was not found"; \
	  exit 1; \
	fi
