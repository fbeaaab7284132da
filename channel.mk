CROSSING_OUT ?= $(CURDIR)/$(BUILD_ROOT)/crossing/$(notdir $(BUILD))
CROSSING_DEF ?= $(FINAL_DEF)
CONGESTION ?= $(firstword $(wildcard $(REPORTS)/congestion_post_recover_power.rpt) $(REPORTS)/congestion.rpt)

.PHONY: crossing

# nets and tracks across the lane channel, with the congestion picture, from the routed design
crossing:
	@mkdir -p $(CROSSING_OUT)
	LAYOUT_DEF=$(CROSSING_DEF) CONGESTION=$(CONGESTION) CROSSING_OUT=$(CROSSING_OUT) \
	  openroad -no_init -exit -threads $(THREADS) scripts/crossing.tcl > $(CROSSING_OUT)/crossing.log 2>&1 || \
	  { tail $(CROSSING_OUT)/crossing.log; exit 1; }
	sed -n '/^layout /,$$p' $(CROSSING_OUT)/crossing.txt
	convert $(CROSSING_OUT)/congestion.ppm $(CROSSING_OUT)/congestion.png
