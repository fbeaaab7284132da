ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/apb
BINARY := $(BUILD)/verilator/Vtb_apb
SEEDS ?= 1 2 3 4 5 6 7 8
RTL := rtl/ofr_apb.sv rtl/ofr_regs.sv rtl/ofr_sync.sv rtl/ofr_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv

# registers start from random values, as after power-up
VERILATOR_FLAGS := --binary --timing -j 1 --timescale 1ps/100fs --x-initial unique --x-assign unique \
	-Wno-INITIALDLY -Wno-ZERODLY
RUN_FLAGS := +verilator+rand+reset+2 +verilator+error+limit+100

.PHONY: test lint selftest clean

test: lint $(BINARY)
	@mkdir -p $(BUILD)/runs
	@failed=0; \
	for seed in $(SEEDS); do \
		cd $(ROOT) && $(BINARY) $(RUN_FLAGS) +verilator+seed+$$seed > $(BUILD)/runs/seed$$seed.log 2>&1; \
		status=$$?; \
		grep -q "tb_apb: PASS" $(BUILD)/runs/seed$$seed.log && test $$status -eq 0 || failed=1; \
		echo "seed $$seed: exit $$status, $$(grep -h 'worst access' $(BUILD)/runs/seed$$seed.log)"; \
	done; \
	exit $$failed

lint:
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module ofr_regs $(RTL)
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module ofr_apb $(RTL)

# the testbench must fail when it expects a wrong ID
selftest: $(BINARY)
	cd $(ROOT) && ! $(BINARY) $(RUN_FLAGS) +break_expectation > $(BUILD)/broken.log 2>&1
	grep -q "read of 000: 4f465201, expected b0b9adfe" $(BUILD)/broken.log
	@echo "wrong expectation rejected"

$(BINARY): apb.f $(addprefix $(ROOT)/,$(shell cat apb.f))
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_apb -f tb/unit/apb/apb.f -Mdir $(BUILD)/verilator

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/runs $(BUILD)/broken.log
