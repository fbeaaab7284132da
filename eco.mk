# The CONFIG register change of release 2.1, made on a build's released routed database.
# block.mk gives the change's build its folder and the released build's (RELEASE_BLOCK, RELEASE_ROOT).
# The checkout's RTL and testbench stay as released: the patch applies to a copy in the build folder.

CONFIG_PATCH := eco/config_register.patch
CONFIG_SOURCES := $(CURDIR)/$(BUILD_ROOT)/src
CONFIG_STAMP := $(CONFIG_SOURCES)/patched
CONFIG_TCL := $(CURDIR)/flow/config_register.tcl
RELEASE_RESULTS := $(CURDIR)/$(RELEASE_ROOT)/flow/orfs/results/asap7/$(TOP)/base
# the released layout, as the frozen check reads it
CONFIG_START := $(CURDIR)/$(BUILD_ROOT)/start


ifneq ($(RELEASE_BLOCK),)

.PHONY: sources release-layout register-change ci-beside ci-after change-picture

sources: $(CONFIG_STAMP)

# every RTL and testbench file is copied, so that a patch hunk on any of them applies
$(CONFIG_STAMP): $(CONFIG_PATCH) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(CONFIG_SOURCES) && mkdir -p $(CONFIG_SOURCES)
	cp -r rtl tb $(CONFIG_SOURCES)/
	patch -p1 -d $(CONFIG_SOURCES) --no-backup-if-mismatch < $(CONFIG_PATCH)
	touch $@

$(filter $(BUILD_ROOT)/src/%,$(RTL_SOURCES)) $(CONFIG_SOURCES)/tb/merapi_ofr_tb.sv: $(CONFIG_STAMP)

# the released build, as its own sign-off target makes it
release-layout:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BLOCK=$(RELEASE_BLOCK) synth layout

# The change starts from the released final database. The resynthesized netlist stands beside it as
# the flow's synthesis result, which is the reference of the equivalence check.
register-change: $(NETLIST)
	@test -s $(RELEASE_RESULTS)/6_final.odb || { echo "register change: no released database in $(RELEASE_RESULTS)"; exit 1; }
	rm -rf $(ORFS_DIR) $(CONFIG_START) && mkdir -p $(RESULTS) $(CONFIG_START)
	cp $(RELEASE_RESULTS)/6_final.def $(RELEASE_RESULTS)/6_final.v $(CONFIG_START)/
	cp $(RELEASE_RESULTS)/6_final.odb $(RESULTS)/5_route_start.odb
	cp $(RELEASE_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	cp $(RELEASE_RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/config_eco.tcl RUN_LOG_NAME_STEM=5_5_config \
	  SHIFT_SDC=$(CURDIR)/constraints/shift.sdc CONFIG_TCL=$(CONFIG_TCL) CONFIG_LANES=$(BLOCK_LANES) \
	  CONFIG_REPORT=$(CURDIR)/$(BUILD_ROOT)/config_compare.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) stage-def STAGE=5_route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finish

# picture of the new cells among the released ones, for the record
CHANGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef
change-picture:
	@test -n "$(LAYOUT_RUN)" || { echo "change picture: name the run of the layout, LAYOUT_RUN=..."; exit 1; }
	python3 scripts/views/change_picture.py $(RESULTS)/6_final.def $(BUILD)/change.svg \
	  $(foreach lef,$(CHANGE_LEFS),--lef '$(lef)') --title "CONFIG register change, run $(LAYOUT_RUN),"
	convert $(BUILD)/change.svg -colors 64 $(BUILD)/change.png

# CI: the resynthesis, its proof and the patched bench beside the build's layout, then the change on the
# build's routed database and the proof of its netlist
ci-beside: synth equiv
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 2 --out $(BUILD_ROOT)/signoff/function

ci-after: register-change equiv-final extent
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(BUILD_ROOT)/signoff/lock

endif
