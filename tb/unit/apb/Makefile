ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/apb
SEEDS ?= 1 2 3 4 5 6 7 8

# CONFIG must read the lane count of the package that the bench is built with
PACKAGE ?= rtl/ofr_pkg.sv
LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' $(ROOT)/$(PACKAGE))
ifeq ($(LANES),)
$(error no lane count found in $(PACKAGE))
endif
WORK := $(BUILD)/lanes$(LANES)
BINARY := $(WORK)/verilator/Vtb_apb
SOURCES := $(PACKAGE) $(shell cat apb.f)
RTL := $(PACKAGE) rtl/ofr_apb.sv rtl/ofr_regs.sv rtl/ofr_sync.sv rtl/ofr_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv

# registers start from random values, as after power-up
VERILATOR_FLAGS := --binary --timing -j 1 --timescale 1ps/100fs --x-initial unique --x-assign unique \
	-Wno-INITIALDLY -Wno-ZERODLY
RUN_FLAGS := +verilator+rand+reset+2 +verilator+error+limit+100 +lanes=$(LANES)

.PHONY: test lint selftest clean

test: lint $(BINARY)
	@mkdir -p $(WORK)/runs
	@failed=0; \
	for seed in $(SEEDS); do \
		cd $(ROOT) && $(BINARY) $(RUN_FLAGS) +verilator+seed+$$seed > $(WORK)/runs/seed$$seed.log 2>&1; \
		status=$$?; \
		grep -q "tb_apb: PASS" $(WORK)/runs/seed$$seed.log && test $$status -eq 0 || failed=1; \
		echo "lanes $(LANES) seed $$seed: exit $$status, $$(grep -h 'worst access' $(WORK)/runs/seed$$seed.log)"; \
	done; \
	exit $$failed

# the four-lane package file holds the package ofr_pkg under another name
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME

lint:
	cd $(ROOT) && verilator $(LINT_FLAGS) --top-module ofr_regs $(RTL)
	cd $(ROOT) && verilator $(LINT_FLAGS) --top-module ofr_apb $(RTL)

$(BINARY): apb.f $(addprefix $(ROOT)/,$(SOURCES))
	mkdir -p $(WORK)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_apb $(SOURCES) -Mdir $(WORK)/verilator

# The bench must reject the register file of release 2.0, which has ID 0x4F465201 and no CONFIG.
# Release 2.1 has the same RTL, because its CONFIG register was made on the layout.
OLD_MAP := tb/unit/apb/release_2_0/ofr_regs.sv
OLD_BINARY := $(WORK)/release_2_0/verilator/Vtb_apb

$(OLD_BINARY): $(ROOT)/$(OLD_MAP) apb.f $(addprefix $(ROOT)/,$(SOURCES))
	mkdir -p $(WORK)/release_2_0
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_apb \
		$(patsubst rtl/ofr_regs.sv,$(OLD_MAP),$(SOURCES)) -Mdir $(WORK)/release_2_0/verilator

selftest: $(OLD_BINARY)
	cd $(ROOT) && ! $(OLD_BINARY) $(RUN_FLAGS) +verilator+seed+1 > $(WORK)/release_2_0/run.log 2>&1
	grep -q "read of 000: 4f465201, expected 4f465202" $(WORK)/release_2_0/run.log
	grep -q "read of 014: error 1, expected 0" $(WORK)/release_2_0/run.log
	@echo "lanes $(LANES): register map of release 2.0 rejected"

clean:
	rm -rf $(WORK)
