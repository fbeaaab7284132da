# Synthesis, equivalence, and the layout flow up to placement, by the team's tools.
# block.mk, which comes first, selects the build: its folder, file list, flow settings and thread count.
$(if $(BUILD_ROOT),,$(error tools/tools.mk takes BUILD_ROOT, DESIGN_JSON, FLOW_CONFIG and THREADS from block.mk, which must come first))

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/$(BUILD_ROOT)/flow
TOP := merapi_ofr
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

GATESYN := gatesyn
SIMULATOR := poppy sim -nospecify --threads 3 --build-threads 3
SIMULATE := poppy sim --seed 1 --threads 3
# activity of one scope between two times in ps
SIMULATE_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck

.PHONY: tools
tools:
	@for tool in $(GATESYN) $(EQCHECK) laypnr; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

# synthesis
.PHONY: synth synth-units
synth: $(NETLIST) synth-units

$(NETLIST): $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl
	@test -n "$(RTL_SOURCES)" || { echo "synthesis: no RTL sources ($(DESIGN_JSON))"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/record.json tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(RTL_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR|Error' $(SYNTH_DIR)/synth.log || true
	python3 scripts/cell_mix.py $(SYNTH_DIR)/cells.rpt

synth-units: $(SYNTH_DIR)/units.rpt
$(SYNTH_DIR)/units.rpt: $(RTL_SOURCES) constraints/func.sdc tools/units.tcl
	mkdir -p $(SYNTH_DIR)/units
	$(GATESYN) tools/units.tcl $(SYNTH_DIR)/units constraints/func.sdc $(RTL_SOURCES) \
	  > $(SYNTH_DIR)/units/units.log 2>&1 || { tail -30 $(SYNTH_DIR)/units/units.log; exit 1; }
	python3 scripts/units.py $(SYNTH_DIR)/units/cells.rpt $(SYNTH_DIR)/units/units.v $(TOP) > $@
	cat $@

# layout, floorplan to placement
ORFS_DIR := $(BUILD)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/$(TOP)/base
REPORTS := $(ORFS_DIR)/reports/asap7/$(TOP)/base
# laypnr prices area against period in every repair. At its default price the placement's repair stopped
# with setup short and 24,174 um2 of the core free in release 2.1, as the ECO's did before it was given the
# same price (ECO_AREA_PER_PERIOD).
export PNR_AREA_PER_PERIOD := 10
# The kit's delay cells (HB1xp67 to HB4xp67) are left free for hold repair, which barred with the other
# small cells padded each path with two or three buffers.
FLOW_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(ORFS_DIR) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: place place-defs place-picture
place: $(NETLIST)
	@test -n "$(LAYPNR)" || { echo "layout: laypnr not found"; exit 1; }
	rm -rf $(ORFS_DIR) && mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth $(addprefix do-,$(FLOORPLAN_STAGES)) do-2_floorplan do-2_floorplan.sdc
	$(ORFS) $(addprefix do-,$(PLACE_STAGES)) do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-defs place-picture

place-defs:
	for stage in $(FLOORPLAN_STAGES) $(PLACE_STAGES) 3_6_place_repair_timing; do \
	  printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/$$stage.odb $(RESULTS)/$$stage.def > $(RESULTS)/$$stage.def.tcl; \
	  echo $$stage; \
	done | xargs -P 4 -I STAGE sh -c '$(LAYPNR) -exit -threads 1 $(RESULTS)/STAGE.def.tcl > $(RESULTS)/STAGE.def.log 2>&1 || { tail $(RESULTS)/STAGE.def.log; exit 1; }'
	cp $(RESULTS)/3_6_place_repair_timing.def $(RESULTS)/3_place.def

place-picture:
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$(RESULTS)/3_place.def PICTURE=$(BUILD)/placement_full.png \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }
	convert $(BUILD)/placement_full.png -resize 700x -colors 64 $(BUILD)/placement.png

# congestion of the placement by a global route of a copy, as a map drawn by the channel report
PLACE_CONGESTION := $(BUILD)/place_congestion
.PHONY: place-congestion
place-congestion:
	mkdir -p $(PLACE_CONGESTION)
	PLACE_ODB=$(RESULTS)/3_place.odb CONGESTION_REPORT=$(PLACE_CONGESTION)/congestion.rpt \
	  FASTROUTE_TCL=$$($(ORFS) print-FASTROUTE_TCL | sed -n 's/^FASTROUTE_TCL: //p') \
	  MIN_CLK_ROUTING_LAYER=M4 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(LAYPNR) -exit -threads $(THREADS) scripts/place_congestion.tcl > $(PLACE_CONGESTION)/global_route.log 2>&1 \
	  || { tail $(PLACE_CONGESTION)/global_route.log; exit 1; }
	grep -E 'GRT-9038|GRT-9011' $(PLACE_CONGESTION)/global_route.log | tail -2
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) crossing CROSSING_DEF=$(RESULTS)/3_place.def \
	  CONGESTION=$(PLACE_CONGESTION)/congestion.rpt CROSSING_OUT=$(PLACE_CONGESTION)

# layout, clock tree to GDS, each stage from the database that the one before saved
CTS_STAGES := 4_1_cts 4_cts
ROUTE_STAGES := 5_1_grt 5_2_route 5_3_fillcell 5_route 5_route.sdc
FINISH_STAGES := 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report

.PHONY: cts route finish
cts:
	$(ORFS) $(addprefix do-,$(CTS_STAGES))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) stage-def STAGE=4_cts

route:
	$(ORFS) $(addprefix do-,$(ROUTE_STAGES))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) stage-def STAGE=5_route

finish:
	$(ORFS) $(addprefix do-,$(FINISH_STAGES)) do-gds

.PHONY: stage-def
stage-def:
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/$(STAGE).odb $(RESULTS)/$(STAGE).def > $(RESULTS)/$(STAGE).def.tcl
	$(LAYPNR) -exit -threads 1 $(RESULTS)/$(STAGE).def.tcl > $(RESULTS)/$(STAGE).def.log 2>&1 || { tail $(RESULTS)/$(STAGE).def.log; exit 1; }

# ECO on the routed database, then the finishing stages again
ECO_ROUNDS := 3
.PHONY: eco
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco SHIFT_SDC=$(CURDIR)/constraints/shift.sdc ECO_ROUNDS=$(ECO_ROUNDS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) stage-def STAGE=5_route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finish

# hand-off views of the routed design: the timing model of each corner in a session of its own, and the
# abstract from the slow one; views-files (handoff.mk) collects the rest and checks them
VIEWS = $(BUILD)/views
.PHONY: views
views:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' constraints/func.sdc > $(VIEWS)/views.sdc
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(VIEWS)/views.sdc > $(VIEWS)/views_$$corner.log 2>&1; \
	  test -s $(VIEWS)/$(TOP)_$$corner.lib || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	test -s $(VIEWS)/abstract.lef
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-files
