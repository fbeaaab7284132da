# the simulator command SIMULATE and its options SIMULATE_ACTIVITY(file, scope, from_ps, to_ps),
# which record the switching activity of a window, come from tools/tools.mk

OWN := $(CURDIR)/$(BUILD_ROOT)/own
OWN_OPENROAD := openroad -no_init -exit -threads 3
LAYOUT_DEF ?= $(RESULTS)/3_place.def
LAYOUT_SPEF ?=
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_RUNS := idle partial workload

.PHONY: own-checks own-checks-selftest check-reset-x check-utilization check-gating check-vt check-power \
  own-simulator own-netlist

# every check runs, and any failure sets the status
own-checks:
	@status=0; \
	for check in check-reset-x check-utilization check-gating check-vt check-power; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

own-simulator:
	@test -n "$(SIMULATE)" || { echo "FAIL no simulator command (SIMULATE)"; exit 1; }
	@mkdir -p $(OWN)

# four-state reset of the RTL at the minimum reset lengths
check-reset-x: own-simulator
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $(OWN)/reset_x.f
	printf '%s\n' $(wildcard sim/*.sv) tb/reset_x/reset_x_tb.sv >> $(OWN)/reset_x.f
	@$(SIMULATE) -f $(OWN)/reset_x.f --top reset_x_tb $(RESET_X_ARGS) > $(OWN)/reset_x.log 2>&1; status=$$?; \
	  grep -E '^(at |FIGURE|RESET X PASS)|RESET X FAIL' $(OWN)/reset_x.log; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(OWN)/reset_x.log || { echo "FAIL four-state reset, exit $$status, see $(OWN)/reset_x.log"; exit 1; }

# layout shares, from LAYOUT_DEF
check-utilization check-gating check-vt: check-%:
	@mkdir -p $(OWN)
	@LAYOUT_DEF=$(LAYOUT_DEF) $(OWN_OPENROAD) scripts/own/$*.tcl > $(OWN)/$*.log 2>&1; status=$$?; \
	  sed -n '/^layout /,$$p' $(OWN)/$*.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(OWN)/$*.log || { echo "FAIL $*, exit $$status, see $(OWN)/$*.log"; exit 1; }

# standard-cell power from gate-level activity of the three bench runs on the layout's netlist
own-netlist: own-simulator
	mkdir -p $(OWN)/power
	python3 scripts/own/cell_models.py $(KIT_MODELS) $(OWN)/power/cells.v
	printf 'source scripts/own/read_layout.tcl\nwrite_verilog %s\n' $(OWN)/power/netlist.v > $(OWN)/power/netlist.tcl
	LAYOUT_DEF=$(LAYOUT_DEF) $(OWN_OPENROAD) $(OWN)/power/netlist.tcl > $(OWN)/power/netlist.log 2>&1 || { tail $(OWN)/power/netlist.log; exit 1; }
	printf '%s\n' $(BLOCK_PACKAGE) $(OWN)/power/cells.v sim/fakeram7_64x256.sv sim/fakeram_256x128.sv \
	  $(OWN)/power/netlist.v $(BLOCK_BENCH) > $(OWN)/power/netlist.f

# the first run gives the bench's power window, and the second records activity over it and is
# stopped at its end, so only the length of its record is judged
check-power: own-netlist
	@test -n "$(call SIMULATE_ACTIVITY,a,b,c,d)" || { echo "FAIL no activity options (SIMULATE_ACTIVITY)"; exit 1; }
	@for run in $(POWER_RUNS); do \
	  log=$(OWN)/power/$$run.log; \
	  $(SIMULATE) -f $(OWN)/power/netlist.f --top merapi_ofr_tb +test=$$run > $$log 2>&1; \
	  grep -q '^BENCH PASS' $$log || { echo "FAIL bench run $$run on the netlist, see $$log"; exit 1; }; \
	  from=$$(sed -n 's/^FIGURE power_from_ns \([0-9][0-9]*\)$$/\1/p' $$log); \
	  to=$$(sed -n 's/^FIGURE power_to_ns \([0-9][0-9]*\)$$/\1/p' $$log); \
	  test -n "$$from" -a -n "$$to" || { echo "FAIL no power window in $$log"; exit 1; }; \
	  echo "$$run: window $$from ns to $$to ns"; \
	  rm -f $(OWN)/power/$$run.saif; \
	  $(SIMULATE) -f $(OWN)/power/netlist.f --top merapi_ofr_tb +test=$$run \
	    $(call SIMULATE_ACTIVITY,$(OWN)/power/$$run.saif,merapi_ofr_tb.dut,$${from}000,$${to}000) \
	    > $(OWN)/power/$$run.activity.log 2>&1; \
	  duration=$$(sed -n 's/^(DURATION \([0-9][0-9]*\))$$/\1/p' $(OWN)/power/$$run.saif 2>/dev/null); \
	  missing=$$(( ($$to - $$from) * 1000 - $${duration:-0} )); \
	  test $${missing#-} -le 1000 || { echo "FAIL activity of $$run covers $${duration:-no} ps, see $(OWN)/power/$$run.activity.log"; exit 1; }; \
	done
	@LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) POWER_IDLE=$(OWN)/power/idle.saif \
	  POWER_PARTIAL=$(OWN)/power/partial.saif POWER_SUSTAINED=$(OWN)/power/workload.saif \
	  $(OWN_OPENROAD) scripts/own/power.tcl > $(OWN)/power/power.log 2>&1; status=$$?; \
	  sed -n '/^parasitics /,$$p' $(OWN)/power/power.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(OWN)/power/power.log || { echo "FAIL power, exit $$status, see $(OWN)/power/power.log"; exit 1; }

# each check must fail on an input that is wrong on purpose
own-checks-selftest: own-simulator
	mkdir -p $(OWN)/selftest
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x OWN=$(OWN)/selftest \
	  RESET_X_ARGS='+core_reset_ps=1500'
	grep -q 'RESET X FAIL' $(OWN)/selftest/reset_x.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x OWN=$(OWN)/selftest \
	  RESET_X_ARGS='+force_unknown'
	grep -q 'RESET X FAIL' $(OWN)/selftest/reset_x.log
	python3 scripts/own/spoil_def.py outline $(LAYOUT_DEF) $(OWN)/selftest/outline.def
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-utilization OWN=$(OWN)/selftest \
	  LAYOUT_DEF=$(OWN)/selftest/outline.def
	grep -q '^FAIL ' $(OWN)/selftest/utilization.log
	python3 scripts/own/spoil_def.py ungate $(LAYOUT_DEF) $(OWN)/selftest/ungate.def
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-gating OWN=$(OWN)/selftest \
	  LAYOUT_DEF=$(OWN)/selftest/ungate.def
	grep -q '^FAIL ' $(OWN)/selftest/gating.log
	python3 scripts/own/spoil_def.py slvt $(LAYOUT_DEF) $(OWN)/selftest/slvt.def
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-vt OWN=$(OWN)/selftest \
	  LAYOUT_DEF=$(OWN)/selftest/slvt.def
	grep -q '^FAIL ' $(OWN)/selftest/vt.log
	test -f $(OWN)/power/idle.saif || { echo "FAIL run check-power first, its idle activity is the bad input"; exit 1; }
	! LAYOUT_DEF=$(LAYOUT_DEF) POWER_IDLE=$(OWN)/power/idle.saif POWER_PARTIAL=$(OWN)/power/idle.saif \
	  POWER_SUSTAINED=$(OWN)/power/idle.saif $(OWN_OPENROAD) scripts/own/power.tcl > $(OWN)/selftest/power.log 2>&1
	sed -n '/^parasitics /,$$p' $(OWN)/selftest/power.log
	grep -q '^FAIL idle standard-cell power 100.0 % of sustained' $(OWN)/selftest/power.log
	@echo "own checks selftest: every bad input failed"

# unit testbenches, each with its self-test where it has one
# The lane, outlier and stream units do not read LANES, so only the two-lane build runs them.
UNIT := $(CURDIR)/$(BUILD_ROOT)/unit
UNIT_JOBS ?= 4
UNIT_BENCHES := apb core status $(if $(filter merapi_ofr,$(BLOCK)),lane outlier streams)
UNIT_GOALS_apb := test selftest PACKAGE=$(BLOCK_PACKAGE)
UNIT_GOALS_status := test selftest PACKAGE=$(BLOCK_PACKAGE)
UNIT_GOALS_core := run random faults LANES=$(BLOCK_LANES) THREADS=1
UNIT_GOALS_lane := test
UNIT_GOALS_outlier := run bad-reference
UNIT_GOALS_streams := test selftest

.PHONY: unit-benches $(addprefix unit-,$(UNIT_BENCHES))
unit-benches:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(UNIT_JOBS) -O $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT)/$*
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -C tb/unit/$* $(UNIT_GOALS_$*) BUILD=$(UNIT)/$* > $(UNIT)/$*.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then echo "unit bench $*: pass in $$seconds s"; \
	  else tail -5 $(UNIT)/$*.log; echo "FAIL unit bench $*, exit $$status after $$seconds s, see $(UNIT)/$*.log"; fi; \
	  exit $$status
