ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/outlier
CASES := $(BUILD)/cases
BAD_CASES := $(BUILD)/bad_cases
BINARY := $(BUILD)/verilator/Vtb_outlier
HERE := $(abspath .)

SOURCES := \
	$(ROOT)/rtl/ofr_pkg.sv \
	$(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
	$(ROOT)/rtl/ofr_clock_gate.sv \
	$(ROOT)/rtl/ofr_outlier.sv \
	$(HERE)/outlier_bank_model.sv \
	$(HERE)/tb_outlier.sv

.PHONY: all vectors filelist verilate run bad-reference

all: run

vectors: $(CASES)/cases.txt

$(CASES)/cases.txt: outlier_ref.py
	python3 outlier_ref.py --out $(CASES)

# file list for other simulators, top tb_outlier, plusarg +case=FOLDER
filelist: $(BUILD)/outlier.f

$(BUILD)/outlier.f: Makefile
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $@

verilate: $(BINARY)

$(BINARY): $(SOURCES)
	verilator --binary --timing -j 1 --top-module tb_outlier -Wno-fatal \
		-Mdir $(BUILD)/verilator $(SOURCES)

run: vectors verilate
	@test -s $(CASES)/cases.txt || { echo "no cases in $(CASES)"; exit 1; }
	@failed=0; \
	for name in $$(cat $(CASES)/cases.txt); do \
		$(BINARY) +case=$(CASES)/$$name || failed=1; \
	done; \
	exit $$failed

# one expected data weight is wrong on purpose, so the testbench must fail
bad-reference: verilate
	python3 outlier_ref.py --out $(BAD_CASES) --corrupt random1
	@if $(BINARY) +case=$(BAD_CASES)/random1; then \
		echo "testbench passed a wrong reference"; exit 1; \
	else \
		echo "testbench rejected the wrong reference"; \
	fi
