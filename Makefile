include tools/tools.mk

SIGNOFF_CONFIG := signoff/merapi_ofr.toml
PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: ci function model check-place early check-floorplan

# the landing test
ci: tools function model synth equiv place check-place early check-floorplan

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS)

model:
	python3 model/test_model.py

check-place:
	PLACED_DEF=$(PLACED_DEF) openroad -no_init -exit -threads $(THREADS) scripts/check_place.tcl > $(BUILD)/check_place.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|open|slack|worst|  [^ ])' $(BUILD)/check_place.log; \
	  tail -1 $(BUILD)/check_place.log; exit $$status

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/merapi_ofr.early -j $(THREADS)

check-floorplan:
	PLACED_DEF=$(PLACED_DEF) openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|  channel)' $(BUILD)/check_floorplan.log; \
	  tail -1 $(BUILD)/check_floorplan.log; exit $$status
