ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/core
# the lane count of the package by default
LANES ?= $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/ofr_pkg.sv)
THREADS ?= 2

SOURCES := \
	$(ROOT)/rtl/ofr_clock_gate.sv \
	$(ROOT)/rtl/ofr_reset_sync.sv \
	$(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/sim/INVx1_ASAP7_75t_R.sv \
	$(ROOT)/sim/AO22x1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/ofr_seq.sv \
	$(ROOT)/rtl/ofr_gather.sv \
	core_sram_model.sv

# LANE=rtl runs the bench with ofr_lane in place of the behavioural lane
ifeq ($(LANE),rtl)
WORK := $(BUILD)/lanes$(LANES)_rtl
SOURCES += $(ROOT)/rtl/ofr_edge_slice.sv $(ROOT)/rtl/ofr_lane.sv
BENCH := $(WORK)/tb_core.sv
else
WORK := $(BUILD)/lanes$(LANES)
SOURCES += core_lane_model.sv
BENCH := tb_core.sv
endif

.PHONY: all run random faults clean

all: run random

$(BUILD)/config.hex: core_reference.py $(ROOT)/model/ofr_model.py
	python3 core_reference.py $(BUILD)

# the package is copied with its LANES replaced, so that both sizes build from one source
$(WORK)/ofr_pkg.sv: $(ROOT)/rtl/ofr_pkg.sv
	mkdir -p $(WORK)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $(LANES);/' $< > $@

$(WORK)/tb_core.sv: tb_core.sv
	mkdir -p $(WORK)
	sed 's/core_lane_model u_lane/ofr_lane u_lane/' $< > $@

$(WORK)/obj/Vtb_core: $(WORK)/ofr_pkg.sv $(SOURCES) $(BENCH)
	verilator --binary --timing --assert -j $(THREADS) --top tb_core -Mdir $(WORK)/obj -o Vtb_core \
		$(WORK)/ofr_pkg.sv $(abspath $(SOURCES) $(BENCH))

run: $(WORK)/obj/Vtb_core $(BUILD)/config.hex
	cd $(WORK) && ./obj/Vtb_core +data=$(BUILD) | tee run.log
	grep -q "core testbench passed" $(WORK)/run.log
	python3 $(ROOT)/scripts/lane_latency.py $(WORK)/run.log

# random start states, with the core left unreset for a while before the reset
SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13

random: $(WORK)/obj/Vtb_core $(BUILD)/config.hex
	cd $(WORK) && for seed in $(SEEDS); do \
		./obj/Vtb_core +data=$(BUILD) +late_reset=300 +verilator+rand+reset+2 +verilator+seed+$$seed \
			> random_$$seed.log 2>&1 && grep -q "core testbench passed" random_$$seed.log \
			|| { echo "random start $$seed failed, see $(WORK)/random_$$seed.log"; exit 1; }; \
	done
	@echo "random starts passed: $(SEEDS)"

# each fault run must fail, and fail at the expected check
faults: $(WORK)/obj/Vtb_core $(BUILD)/config.hex
	cd $(WORK) && ! ./obj/Vtb_core +data=$(BUILD) +inject=double > double.log 2>&1
	grep -q "requests in one cycle" $(WORK)/double.log
	cd $(WORK) && ! ./obj/Vtb_core +data=$(BUILD) +inject=late > late.log 2>&1
	grep -q "write not .* cycles after its read" $(WORK)/late.log
	grep -q "written .* cycles after its read, the limit is" $(WORK)/late.log
	@echo "both faults caught"

clean:
	rm -rf $(BUILD)
