include block.mk
include tools/tools.mk
include tools/equiv.mk
include scan.mk
include checks.mk
include channel.mk
include handoff.mk

PLACED_DEF = $(RESULTS)/3_place.def

FINAL_DEF = $(RESULTS)/6_final.def
FINAL_SPEF = $(RESULTS)/6_final.spef
CORNERS := slow typical fast

.PHONY: ci function model check-place check-place-selftest early check-floorplan check-route check-route-selftest clock-report clock-report-selftest layout signoff layout-picture lane-latency

# the landing test
ci: tools function model unit-benches synth equiv place check-place check-place-selftest early check-floorplan cts route eco equiv-final check-route check-route-selftest

layout: place cts route eco

# both builds side by side, each in its own folder and on its own threads, with a log each
CI_BLOCKS := merapi_ofr merapi_ofr_x4
.PHONY: ci-all
ci-all:
	@mkdir -p build
	@for block in $(CI_BLOCKS); do \
	  ( start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BLOCK=$$block ci > build/ci_$$block.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > build/ci_$$block.status ) & \
	done; wait
	@passed=0; failed=0; for block in $(CI_BLOCKS); do \
	  echo "== $$block"; cat build/ci_$$block.log; \
	  read status seconds < build/ci_$$block.status; \
	  if [ "$$status" -eq 0 ]; then passed=$$((passed + 1)); verdict=pass; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "ci $$block: $$verdict in $$seconds s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# every result from a clean checkout, then the sign-off and the own checks
# every check runs, the own checks on the routed layout, and the target fails at the end if any failed
SIGNOFF_CHECKS := function model equiv equiv-final check-place check-place-selftest early check-floorplan check-route check-route-selftest clock-report clock-report-selftest scan-sim \
  scan-sim-selftest lane-latency hold-report hold-report-selftest own-checks
# whole sign-off runs of several builds on one machine take turns
SIGNOFF_LOCK ?= /tmp/merapi_ofr_signoff.lock
SIGNOFF_JOBS ?= 8
signoff: synth layout
	status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(FINAL_SPEF) \
	    SCAN_NETLIST=$(RESULTS)/6_final.v || { echo "$$check failed"; status=1; }; \
	done; \
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

model:
	python3 model/test_model.py

check-place:
	BLOCK=$(BLOCK) PLACED_DEF=$(PLACED_DEF) openroad -no_init -exit -threads $(THREADS) scripts/check_place.tcl > $(BUILD)/check_place.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|open|slack|worst|  [^ ])' $(BUILD)/check_place.log; \
	  tail -1 $(BUILD)/check_place.log; exit $$status

# the reach check must fail on the placement with one spare cluster left out
check-place-selftest:
	BLOCK=$(BLOCK) PLACED_DEF=$(PLACED_DEF) SPARE_SELFTEST=1 openroad -no_init -exit -threads $(THREADS) scripts/check_place.tcl \
	  > $(BUILD)/check_place_selftest.log 2>&1; status=$$?; \
	  grep -E '^(self-test|FAIL)' $(BUILD)/check_place_selftest.log; \
	  if [ $$status -eq 0 ]; then echo "placement check self-test: the placement without a cluster passed"; exit 1; fi; \
	  grep -q '^FAIL spare reach' $(BUILD)/check_place_selftest.log || { echo "placement check self-test: no site reported out of reach"; exit 1; }; \
	  echo "placement check self-test: pass (the reach check failed as it should)"

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/$(BLOCK).early -j $(THREADS)

check-floorplan:
	PLACED_DEF=$(PLACED_DEF) openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|  channel)' $(BUILD)/check_floorplan.log; \
	  tail -1 $(BUILD)/check_floorplan.log; exit $$status

# the router's violation report of the build's last routing
# both modes side by side, each on half the build's threads
ROUTE_DRC ?= $(REPORTS)/5_route_drc.rpt
ROUTE_CHECK_THREADS := $(shell echo $$(( $(THREADS) / 2 )))
check-route:
	@for mode in func shift; do \
	  ( BLOCK=$(BLOCK) MODE=$$mode LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) ROUTE_DRC=$(ROUTE_DRC) \
	    openroad -no_init -exit -threads $(ROUTE_CHECK_THREADS) scripts/check_route.tcl > $(BUILD)/check_route_$$mode.log 2>&1; \
	    echo $$? > $(BUILD)/check_route_$$mode.status ) & \
	done; wait; \
	status=0; for mode in func shift; do \
	  grep -E '^(mode|pass|FAIL|open|slack|worst|router|  [^ ])' $(BUILD)/check_route_$$mode.log; tail -1 $(BUILD)/check_route_$$mode.log; \
	  test "$$(cat $(BUILD)/check_route_$$mode.status)" = 0 || status=1; \
	done; exit $$status

# The routed check must fail on shift-mode slack, setup and hold, when signoff/pending lists only functional
# rows. The bad input is the shift constraints with 9.5 ns of setup and 0.3 ns of hold uncertainty.
check-route-selftest:
	@mkdir -p $(BUILD)/check_route_selftest
	sed -e 's/^set_clock_uncertainty -setup [0-9]* /set_clock_uncertainty -setup 9500 /' \
	  -e 's/^set_clock_uncertainty -hold [0-9]* /set_clock_uncertainty -hold 300 /' constraints/shift.sdc \
	  > $(BUILD)/check_route_selftest/shift.sdc
	grep -q '^set_clock_uncertainty -setup 9500 ' $(BUILD)/check_route_selftest/shift.sdc
	grep -q '^set_clock_uncertainty -hold 300 ' $(BUILD)/check_route_selftest/shift.sdc
	printf '%s\n' '$(BLOCK):slack:setup/func/* self-test row' '$(BLOCK):slack:hold/func/* self-test row' \
	  > $(BUILD)/check_route_selftest/pending
	BLOCK=$(BLOCK) MODE=shift LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) ROUTE_DRC=$(ROUTE_DRC) \
	  SDC=$(BUILD)/check_route_selftest/shift.sdc PENDING=$(BUILD)/check_route_selftest/pending \
	  openroad -no_init -exit -threads $(THREADS) scripts/check_route.tcl > $(BUILD)/check_route_selftest.log 2>&1; status=$$?; \
	  grep -E '^(slack|FAIL)' $(BUILD)/check_route_selftest.log; \
	  if [ $$status -eq 0 ]; then echo "route check self-test: the bad shift constraints passed"; exit 1; fi; \
	  grep -q '^FAIL setup slack -[0-9.]* ps in shift at slow, not listed' $(BUILD)/check_route_selftest.log || { echo "route check self-test: no shift setup miss reported"; exit 1; }; \
	  grep -q '^FAIL hold slack -[0-9.]* ps in shift at fast, not listed' $(BUILD)/check_route_selftest.log || { echo "route check self-test: no shift hold miss reported"; exit 1; }; \
	  echo "route check self-test: pass (shift setup and hold misses failed as they should)"

# clock tree figures at each corner, from the routed design
clock-report:
	status=0; for corner in $(CORNERS); do \
	  LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) CORNER=$$corner openroad -no_init -exit -threads $(THREADS) \
	    scripts/clock_report.tcl > $(BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  grep -vE '^\[|^$$|^read|^source' $(BUILD)/clock_$$corner.log; \
	done; exit $$status

# the clock report must fail with one SRAM clocked late
clock-report-selftest:
	LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) CORNER=fast CLOCK_REPORT_SELFTEST=1 openroad -no_init -exit -threads $(THREADS) \
	  scripts/clock_report.tcl > $(BUILD)/clock_selftest.log 2>&1; status=$$?; \
	  grep -E '^(self-test|FAIL)' $(BUILD)/clock_selftest.log; \
	  if [ $$status -eq 0 ]; then echo "clock report self-test: the late SRAM passed"; exit 1; fi; \
	  grep -q 'clocked .* after its input registers' $(BUILD)/clock_selftest.log || { echo "clock report self-test: no SRAM miss reported"; exit 1; }; \
	  echo "clock report self-test: pass (the report failed as it should)"

# hold buffers of the routed netlist by class, and their share of the cells against the goal of revision B
HOLD_LIMIT := 7
.PHONY: hold-report hold-report-selftest
hold-report:
	python3 scripts/hold_buffers.py $(RESULTS)/6_final.v --name $(BLOCK) --json $(BUILD)/hold_buffers.json --limit $(HOLD_LIMIT)

# the goal must fail for a block whose hold buffers are 8 % of its cells
hold-report-selftest:
	python3 -c 'import json,sys; f=json.load(open(sys.argv[1])); f["hold"]=f["cells"]*8//100; json.dump(f,open(sys.argv[2],"w"))' \
	  $(BUILD)/hold_buffers.json $(BUILD)/hold_buffers_over.json
	! python3 scripts/hold_buffers.py $(BUILD)/hold_buffers_over.json --figures --limit $(HOLD_LIMIT) > $(BUILD)/hold_selftest.log
	grep -q '^FAIL hold buffers 8.00 % of the cells' $(BUILD)/hold_selftest.log
	@echo "hold report self-test: pass (8 % of the cells failed the goal as it should)"

# the hold buffers of the routed layout split by the paths they pad, the corner that needs them and the clock
# branches of the two registers, on the flow's own extraction, with the stages before for where each came in
.PHONY: hold-split
hold-split:
	python3 scripts/hold_split.py $(RESULTS)/6_final.v --def $(FINAL_DEF) --spef-slow $(FINAL_SPEF) --spef-fast $(FINAL_SPEF) \
	  --config $(FLOW_CONFIG) --name $(BLOCK) --stage placement=$(RESULTS)/3_place.def --stage "clock tree=$(RESULTS)/4_cts.def" \
	  --work $(BUILD)/hold_split --json $(BUILD)/hold_split.json --summary $(BUILD)/hold_split.txt
	@cat $(BUILD)/hold_split.txt

# picture of the routed design for the record
layout-picture:
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$(FINAL_DEF) PICTURE=$(BUILD)/layout_full.png \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/layout_picture.log 2>&1 || { tail $(BUILD)/layout_picture.log; exit 1; }
	convert $(BUILD)/layout_full.png -resize 700x -colors 64 $(BUILD)/layout.png

# lane latency from the core testbench's assertion
# The core bench copies the two-lane package with the lane count of the build; the copy must equal the
# build's own package.
lane-latency:
	$(MAKE) --no-print-directory -C tb/unit/core run LANES=$(BLOCK_LANES)
	cmp $(BLOCK_PACKAGE) build/core/lanes$(BLOCK_LANES)/ofr_pkg.sv
