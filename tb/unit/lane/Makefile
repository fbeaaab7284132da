ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane
SEED ?= 1

.PHONY: test vectors clean

test: vectors $(BUILD)/verilator/Vofr_lane_tb
	cd $(ROOT) && $(BUILD)/verilator/Vofr_lane_tb +vectors=$(BUILD)

vectors:
	python3 lane_vectors.py --out $(BUILD) --seed $(SEED)

$(BUILD)/verilator/Vofr_lane_tb: lane.f $(addprefix $(ROOT)/,$(shell cat lane.f))
	cd $(ROOT) && verilator --binary --timing -j 2 -Wno-fatal --top-module ofr_lane_tb -f tb/unit/lane/lane.f -Mdir $(BUILD)/verilator

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/*.hex
