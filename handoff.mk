# hand-off views of the routed design, their checks, the pin table, the spare list and the power reports
# BUILD, RESULTS, TOP, FLOW_HOME and VIEWS come from tools/tools.mk, whose views target writes the timing
# models and the abstract before it calls views-files, and OWN comes from checks.mk

VIEW_CORNERS := slow fast
# the cell name of the hand-off views, from block.mk; the klayout module renames the GDS's top cell
VIEW_CELL ?= $(TOP)
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)
# the integration notes whose pin table the routed layout writes, from block.mk
INTEGRATION_DOC ?= doc/integration.rst
# where the views under the flow's name stay once views-files has run
VIEW_BUILT = $(if $(filter $(VIEW_CELL),$(TOP)),$(VIEWS),$(VIEWS)/as_built)
VIEW_BLOCKED := M1 M2 M3 M4 M5 M6 M7
VIEW_FREE := M8 M9
LAYOUT_RUN ?=
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
POWER_ACTIVITY ?= $(OWN)/power
POWER_CORNERS := typical slow fast
POWER = $(BUILD)/power

.PHONY: views-files views-check views-check-selftest views-rename-selftest views-timing pin-table power-report spare-list

views-files:
	@test -s $(RESULTS)/6_final.odb -a -s $(RESULTS)/6_final.def -a -s $(RESULTS)/6_final.gds || { echo "views: no final database in $(RESULTS)"; exit 1; }
	python3 scripts/views/abstract_lef.py $(VIEWS)/abstract.lef $(RESULTS)/6_final.def $(VIEWS)/$(TOP).lef --layers $(VIEW_BLOCKED)
	@grep -q -m 1 ' FILLER' $(RESULTS)/6_final.def || { echo "views: no filler cells in the final DEF"; exit 1; }
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	@# the kit's extraction rules hold one process corner, so one SPEF serves every timing corner
	@test "$$(grep -c '^DensityModel' $(RCX_RULES))" = 1 || { echo "views: the extraction rules hold more than one corner, write a SPEF for each"; exit 1; }
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(TOP).spef
	cp constraints/func.sdc $(VIEWS)/$(TOP).func.sdc
	cp constraints/shift.sdc $(VIEWS)/$(TOP).shift.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check views-timing
ifneq ($(VIEW_CELL),$(TOP))
	@# the views are checked under the flow's name, then handed over under the build's own (block.mk)
	$(VIEW_PYTHON) scripts/views/rename_cell.py $(VIEWS) $(TOP) $(VIEW_CELL) --corners $(VIEW_CORNERS)
	mkdir -p $(VIEWS)/as_built
	cd $(VIEWS) && mv $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(addprefix $(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	  $(TOP).func.sdc $(TOP).shift.sdc as_built/
endif
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-list
	cd $(VIEWS) && sha256sum $(VIEW_CELL).gds $(VIEW_CELL).lef $(VIEW_CELL).v $(VIEW_CELL).spef \
	  $(addprefix $(VIEW_CELL)_,$(addsuffix .lib,$(VIEW_CORNERS))) $(VIEW_CELL).func.sdc $(VIEW_CELL).shift.sdc \
	  $(VIEW_CELL)_spares.csv > $(VIEW_CELL).sha256
	ls -l $(VIEWS)

# spare cells of the routed layout for metal-only changes: instance, cell, place and cluster
spare-list:
	python3 scripts/views/spare_list.py $(RESULTS)/6_final.def -o $(VIEWS)/$(VIEW_CELL)_spares.csv

# the abstract against the layout: outline, notch, pins and layers
views-check:
	python3 scripts/views/check_lef.py $(VIEWS)/$(TOP).lef $(RESULTS)/6_final.def --blocked $(VIEW_BLOCKED) --free $(VIEW_FREE) \
	  > $(VIEWS)/check_lef.log; status=$$?; cat $(VIEWS)/check_lef.log; exit $$status

# The writer's own abstract blocks the notch and M8 and M9, and a copy with one pin moved must fail too.
views-check-selftest:
	mkdir -p $(VIEWS)/selftest
	! python3 scripts/views/check_lef.py $(VIEWS)/abstract.lef $(RESULTS)/6_final.def --blocked $(VIEW_BLOCKED) \
	  --free $(VIEW_FREE) > $(VIEWS)/selftest/abstract.log
	grep -q 'reach into the notch' $(VIEWS)/selftest/abstract.log
	grep -q 'which belongs to the chip' $(VIEWS)/selftest/abstract.log
	sed '/^  PIN s_flow_tvalid$$/,/^  END s_flow_tvalid$$/s/RECT .*/RECT  0 10.000 0.084 10.024 ;/' \
	  $(VIEW_BUILT)/$(TOP).lef > $(VIEWS)/selftest/moved_pin.lef
	! python3 scripts/views/check_lef.py $(VIEWS)/selftest/moved_pin.lef $(RESULTS)/6_final.def --blocked $(VIEW_BLOCKED) \
	  --free $(VIEW_FREE) > $(VIEWS)/selftest/moved_pin.log
	grep -q 'pin s_flow_tvalid differs' $(VIEWS)/selftest/moved_pin.log
	tail -n 4 $(VIEWS)/selftest/abstract.log $(VIEWS)/selftest/moved_pin.log
	@echo "views check selftest: both bad abstracts failed"

# The renaming must fail on a view that names the cell once more than expected, here a netlist with a
# second module line.
views-rename-selftest:
	rm -rf $(VIEWS)/rename_selftest && mkdir -p $(VIEWS)/rename_selftest
	cd $(VIEW_BUILT) && cp $(TOP).gds $(TOP).lef $(TOP).spef $(addprefix $(TOP)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	  $(TOP).func.sdc $(TOP).shift.sdc $(VIEWS)/rename_selftest/
	{ cat $(VIEW_BUILT)/$(TOP).v; echo "module $(TOP) (); endmodule"; } > $(VIEWS)/rename_selftest/$(TOP).v
	! $(VIEW_PYTHON) scripts/views/rename_cell.py $(VIEWS)/rename_selftest $(TOP) $(VIEW_CELL) --corners $(VIEW_CORNERS) \
	  > $(VIEWS)/rename_selftest/rename.log
	grep -q '^FAIL $(TOP).v: pattern' $(VIEWS)/rename_selftest/rename.log
	grep '^FAIL' $(VIEWS)/rename_selftest/rename.log
	@echo "views rename selftest: the netlist with a second module failed"

# each timing model against the routed netlist at its corner
views-timing:
	rm -rf $(VIEWS)/timing && mkdir -p $(VIEWS)/timing
	for corner in $(VIEW_CORNERS); do \
	  for side in block model; do \
	    CORNER=$$corner SIDE=$$side FLOW_HOME=$(FLOW_HOME) NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final.spef \
	      VIEWS_SDC=$(VIEWS)/views.sdc MODEL_LIB=$(VIEWS)/$(TOP)_$$corner.lib OUT=$(VIEWS)/timing/$${corner}_$$side.txt \
	      sta -no_init -exit -threads 2 scripts/views/model_timing.tcl > $(VIEWS)/timing/$${corner}_$$side.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	python3 scripts/views/model_table.py $(VIEWS)/timing --corners $(VIEW_CORNERS) > $(VIEWS)/model_timing.rst; \
	status=$$?; cat $(VIEWS)/model_timing.rst; exit $$status

# pin table of the integration notes from the routed DEF
pin-table:
	@test -n "$(LAYOUT_RUN)" || { echo "pin table: name the run of the layout, LAYOUT_RUN=..."; exit 1; }
	python3 scripts/views/pin_table.py $(RESULTS)/6_final.def $(INTEGRATION_DOC) --run $(LAYOUT_RUN)

# standard-cell and SRAM power of the three bench loads at each corner, from the routed layout, its
# parasitics and the gate-level activity that check-power records when run on the same layout
power-report:
	@test -n "$(LAYOUT_RUN)" || { echo "power: name the run of the layout, LAYOUT_RUN=..."; exit 1; }
	@for load in idle partial workload; do \
	  test -s $(POWER_ACTIVITY)/$$load.saif || { echo "power: no activity $(POWER_ACTIVITY)/$$load.saif, run check-power with LAYOUT_DEF=$(RESULTS)/6_final.def first"; exit 1; }; \
	done
	rm -rf $(POWER) && mkdir -p $(POWER)
	for corner in $(POWER_CORNERS); do \
	  CORNER=$$corner FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_SPEF=$(RESULTS)/6_final.spef \
	    POWER_IDLE=$(POWER_ACTIVITY)/idle.saif POWER_PARTIAL=$(POWER_ACTIVITY)/partial.saif \
	    POWER_SUSTAINED=$(POWER_ACTIVITY)/workload.saif OUT=$(POWER)/$$corner.txt \
	    openroad -no_init -exit -threads 1 scripts/power/report.tcl > $(POWER)/$$corner.log 2>&1 & \
	done; \
	wait
	python3 scripts/power/table.py $(POWER) --corners $(POWER_CORNERS) --run $(LAYOUT_RUN) > $(POWER)/power.rst; \
	  status=$$?; cat $(POWER)/power.rst; exit $$status

# The abstract keeps release 2.1's pins, size and pin order, whose reference scripts/views/pin_reference.py
# wrote from that release's LEF. Where revision B re-derived the outline (PIN_ARGS in block.mk), each pin
# keeps its order, layer and edge, and may move along the edge. The self-test moves one pin to another layer.
PIN_REFERENCE = runs/pins/$(VIEW_CELL).lef
.PHONY: views-pins views-pins-selftest
views-pins:
	python3 scripts/views/same_pins.py $(VIEWS)/$(VIEW_CELL).lef $(PIN_REFERENCE) $(PIN_ARGS)

views-pins-selftest:
	mkdir -p $(VIEWS)/selftest
	sed '/^  PIN s_flow_tvalid$$/,/^  END s_flow_tvalid$$/s/LAYER M4 ;/LAYER M6 ;/' \
	  $(VIEWS)/$(VIEW_CELL).lef > $(VIEWS)/selftest/moved_pin.lef
	! python3 scripts/views/same_pins.py $(VIEWS)/selftest/moved_pin.lef $(PIN_REFERENCE) $(PIN_ARGS) \
	  > $(VIEWS)/selftest/same_pins.log
	grep -q '^FAIL pin s_flow_tvalid differs' $(VIEWS)/selftest/same_pins.log
	@echo "views pins self-test: the moved pin failed"
