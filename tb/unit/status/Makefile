ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/status
SEED ?= 1

PACKAGE ?= rtl/ofr_pkg.sv
LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' $(ROOT)/$(PACKAGE))
ifeq ($(LANES),)
$(error no lane count found in $(PACKAGE))
endif
WORK := $(BUILD)/lanes$(LANES)

# the top's file list, with the package of the build in place of the two-lane one
DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
ifeq ($(DESIGN),)
$(error no file list read from design.json)
endif
RTL := $(PACKAGE) $(filter-out rtl/ofr_pkg.sv,$(DESIGN))
MODELS := $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/sim/*.sv))
SOURCES := $(RTL) $(MODELS) tb/unit/status/tb_status.sv

# registers start from random values, as after power-up
VERILATOR_FLAGS := --binary --timing --assert -j 2 --timescale 1ps/100fs --x-initial unique --x-assign unique \
	-Wno-INITIALDLY -Wno-ZERODLY
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED) +verilator+error+limit+1000

BINARY := $(WORK)/verilator/Vtb_status

.PHONY: test selftest clean

test: $(BINARY)
	@cd $(ROOT) && $(BINARY) $(RUN_FLAGS) > $(WORK)/run.log 2>&1; status=$$?; \
	grep -E '^(load and drop sweep|tile [0-9]+|later first beat|beat in error|last output beat):' $(WORK)/run.log; \
	grep -E '%(Error|Fatal)' $(WORK)/run.log | head -20; \
	grep -E '^tb_status: ' $(WORK)/run.log; \
	test $$status -eq 0 && grep -q '^tb_status: PASS' $(WORK)/run.log || \
	{ echo "FAIL lanes $(LANES), exit $$status, see $(WORK)/run.log"; exit 1; }

$(BINARY): $(addprefix $(ROOT)/,$(SOURCES))
	mkdir -p $(WORK)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_status $(SOURCES) -Mdir $(WORK)/verilator

# The bench must reject the register file of release 3.0, whose STATUS shows BUSY one edge ahead of
# COMMIT_PENDING, FRAME_ERR and TILE_COUNT.
OLD_REGS := tb/unit/status/release_3_0/ofr_regs.sv
OLD_BINARY := $(WORK)/release_3_0/verilator/Vtb_status

$(OLD_BINARY): $(addprefix $(ROOT)/,$(OLD_REGS) $(SOURCES))
	mkdir -p $(WORK)/release_3_0
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_status \
		$(patsubst rtl/ofr_regs.sv,$(OLD_REGS),$(SOURCES)) -Mdir $(WORK)/release_3_0/verilator

selftest: $(OLD_BINARY)
	cd $(ROOT) && ! $(OLD_BINARY) $(RUN_FLAGS) > $(WORK)/release_3_0/run.log 2>&1
	grep -m 1 "STATUS read 00000003, setup phase ending [0-9.]* clk cycles before the later first beat" \
		$(WORK)/release_3_0/run.log
	grep -m 1 "STATUS read 00000000, setup phase ending [0-9.]* clk cycles before the beat in error" \
		$(WORK)/release_3_0/run.log
	grep -m 1 "STATUS read 00000000 at offset .* after the last output beat, TILE_COUNT read .* the state before" \
		$(WORK)/release_3_0/run.log
	@echo "lanes $(LANES): register file of release 3.0 rejected"

clean:
	rm -rf $(WORK)
