FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD := $(CURDIR)/$(BUILD_ROOT)/scan
SCAN_DEF ?= $(RESULTS)/3_place.def
SCAN_NETLIST ?= $(SCAN_BUILD)/merapi_ofr.v
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := sim/fakeram7_64x256.sv sim/fakeram_256x128.sv
SCAN_BROKEN := 7 8

.PHONY: scan-netlist scan-sim scan-sim-selftest scan-simulator

scan-netlist: $(SCAN_BUILD)/merapi_ofr.v

$(SCAN_BUILD)/merapi_ofr.v: $(SCAN_DEF) scripts/scan/write_netlist.tcl
	mkdir -p $(SCAN_BUILD)
	FLOW_HOME=$(FLOW_HOME) SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$@ openroad -no_init -exit -threads 1 scripts/scan/write_netlist.tcl \
	  > $(SCAN_BUILD)/write_netlist.log 2>&1 || { tail $(SCAN_BUILD)/write_netlist.log; exit 1; }

scan-simulator:
	@test -n "$(SIMULATOR)" || { echo "scan: no simulator command, SIMULATOR is empty"; exit 1; }

# cell models and file list for netlist $(1) in folder $(2)
define scan_sources
python3 scripts/scan/cell_models.py $(1) --kit $(SCAN_KIT_MODELS) -o $(2)/cells.v
printf '%s\n' $(2)/cells.v $(addprefix $(CURDIR)/,$(SCAN_MODELS)) $(abspath $(1)) +incdir+$(2) \
  $(CURDIR)/tb/scan/scan_shift_tb.sv > $(2)/files.f
endef

scan-sim: scan-simulator $(SCAN_NETLIST)
	rm -rf $(SCAN_BUILD)/sim && mkdir -p $(SCAN_BUILD)/sim
	python3 scripts/scan/trace_chains.py $(SCAN_NETLIST) --table $(SCAN_BUILD)/sim/chains.txt \
	  --include $(SCAN_BUILD)/sim/scan_chains.svh
	$(call scan_sources,$(SCAN_NETLIST),$(SCAN_BUILD)/sim)
	cd $(SCAN_BUILD)/sim && $(SIMULATOR) -f files.f --top scan_shift_tb > sim.log 2>&1; status=$$?; \
	  grep -E '^(chain|scan shift)' sim.log; \
	  test $$status -eq 0 || { tail -20 sim.log; exit 1; }; \
	  grep -q '^scan shift: [0-9]* passed, 0 failed$$' sim.log

# Two chains swap their scan inputs in a copy of the netlist. The trace must reject the copy, and
# the simulation of the copy against the good netlist's chain table must fail on exactly those
# two chains.
scan-sim-selftest: scan-simulator $(SCAN_NETLIST)
	rm -rf $(SCAN_BUILD)/selftest && mkdir -p $(SCAN_BUILD)/selftest
	python3 scripts/scan/trace_chains.py $(SCAN_NETLIST) --table $(SCAN_BUILD)/selftest/chains.txt \
	  --include $(SCAN_BUILD)/selftest/scan_chains.svh > $(SCAN_BUILD)/selftest/trace.log
	python3 scripts/scan/break_chain.py $(SCAN_NETLIST) --table $(SCAN_BUILD)/selftest/chains.txt \
	  --chains $(SCAN_BROKEN) -o $(SCAN_BUILD)/selftest/broken.v

	python3 scripts/scan/trace_chains.py $(SCAN_BUILD)/selftest/broken.v --table $(SCAN_BUILD)/selftest/broken_chains.txt \
	  --include $(SCAN_BUILD)/selftest/broken.svh > $(SCAN_BUILD)/selftest/broken_trace.log; status=$$?; \
	  grep '^FAIL' $(SCAN_BUILD)/selftest/broken_trace.log; \
	  test $$status -ne 0 && test $$(grep -c '^FAIL chain' $(SCAN_BUILD)/selftest/broken_trace.log) -eq 2 \
	  || { echo "scan self-test: the trace did not reject the broken copy as expected"; exit 1; }

	$(call scan_sources,$(SCAN_BUILD)/selftest/broken.v,$(SCAN_BUILD)/selftest)
	cd $(SCAN_BUILD)/selftest && $(SIMULATOR) -f files.f --top scan_shift_tb > sim.log 2>&1; status=$$?; \
	  grep -E 'FAIL$$|^scan shift' sim.log; \
	  test $$status -ne 0 && test $$(grep -c 'FAIL$$' sim.log) -eq 2 \
	  $(foreach chain,$(SCAN_BROKEN),&& grep -qE '^chain +$(chain) .*FAIL$$' sim.log) \
	  || { echo "scan self-test: the simulation did not fail on chains $(SCAN_BROKEN) alone"; exit 1; }
	@echo "scan self-test: pass, the broken copy fails the trace and the simulation on chains $(SCAN_BROKEN)"
