ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/streams
SEED ?= 1
VERILATOR_FLAGS := --binary --timing -j 1 -Wno-fatal -Wno-INITIALDLY

STREAM_IN := $(BUILD)/stream_in/Vofr_stream_in_tb
OUT := $(BUILD)/out/Vofr_out_tb

.PHONY: test stream_in out selftest clean

test: stream_in out

stream_in: $(STREAM_IN)
	cd $(ROOT) && $(STREAM_IN) +gap=0 +verilator+seed+$(SEED)
	cd $(ROOT) && $(STREAM_IN) +gap=30 +tile_base=245 +verilator+seed+$(SEED)

out: $(OUT)
	cd $(ROOT) && $(OUT) +verilator+seed+$(SEED)

# each bench must fail when its expectation is broken on purpose
selftest: $(STREAM_IN) $(OUT)
	cd $(ROOT) && ! $(STREAM_IN) +break_expectation > $(BUILD)/stream_in_broken.log
	grep -q " [1-9][0-9]* failed" $(BUILD)/stream_in_broken.log
	cd $(ROOT) && ! $(OUT) +break_expectation > $(BUILD)/out_broken.log
	grep -q " [1-9][0-9]* failed" $(BUILD)/out_broken.log

$(STREAM_IN): stream_in.f $(addprefix $(ROOT)/,$(shell cat stream_in.f))
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module ofr_stream_in_tb -f tb/unit/streams/stream_in.f -Mdir $(BUILD)/stream_in

$(OUT): out.f $(addprefix $(ROOT)/,$(shell cat out.f))
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module ofr_out_tb -f tb/unit/streams/out.f -Mdir $(BUILD)/out

clean:
	rm -rf $(BUILD)/stream_in $(BUILD)/out $(BUILD)/*_broken.log
