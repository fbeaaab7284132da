# equivalence of the synthesized and the routed netlist with the RTL
$(if $(NETLIST),,$(error tools/equiv.mk takes NETLIST and the tool names from tools/tools.mk, which must come first))

# Each job runs in the real folder behind build, with its inputs one folder below, because eqcheck
# refuses a path through a symbolic link and inputs in its working folder.
EQUIV_ROOT = $(realpath $(CURDIR)/$(BUILD_ROOT))
EQUIV_SYNTH_DIR = $(EQUIV_ROOT)/equiv
EQUIV_FINAL_DIR = $(EQUIV_ROOT)/equiv_final
EQUIV_COPIES_DIR = $(EQUIV_ROOT)/equiv_gate_copies
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 600
EQUIV_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib
FINAL_NETLIST ?= $(BUILD)/orfs/results/asap7/$(TOP)/base/6_final.v

# reference of the RTL, and the stages of synthesis as hints
# An x, z or undriven net of the reference would have to match every value, which the search seldom
# decides, so the target stops on the first one that the findings name.
define equiv_reference
	@test -n "$(EQUIV_ROOT)" || { echo "equivalence: no build folder"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) $(2) --threads $(EQUIV_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_SOURCES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@! grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt \
	  || { echo "equivalence: the reference holds an x, z or undriven net"; exit 1; }
endef

# job file and run, failing unless signoff/pending lists the row
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(3).v', 'in/ref.v.boxes']" \
	  "  - ['in/$(TOP).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$$(echo $(EQUIV_LIBERTY) | sed 's/ /, /g')]" \
	  $(4) \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; \
	  test $$status -eq 0 && exit 0; \
	  echo "equivalence: eqcheck exit $$status, which is no pass"; \
	  grep -q '^$(2) ' $(CURDIR)/signoff/pending || exit 1; \
	  echo "equivalence: open, listed in signoff/pending as $(2)"
endef

EQUIV_RTL_KEYS := "mode: replace" \
  "coarse_cells: true" \
  "clock: [clk, pclk]" \
  "reset: {rst_n: 0, presetn: 0}" \
  "reset_cycles: 8" \
  "control_rule: off" \
  "hints: ['in/stages']"

.PHONY: equiv equiv-final
equiv: $(NETLIST)
	$(call equiv_reference,$(EQUIV_SYNTH_DIR))
	cp $(NETLIST) $(EQUIV_SYNTH_DIR)/in/$(TOP).v
	$(call equiv_job,$(EQUIV_SYNTH_DIR),proof_synth,ref,$(EQUIV_RTL_KEYS))

# Scan is held off by its constants. The scan outputs leave the reference and the port list of a
# copy of the netlist, where they stay as wires, and tap and filler cells are dropped.
EQUIV_LAYOUT_KEYS := "constants: {scan_en: 0, test_mode: 0}" \
  "ignored_cells: ['TAPCELL_ASAP7_75t_*', 'FILLER*_ASAP7_75t_*', 'DECAP*_ASAP7_75t_*']"

# The flow splits large clock gates into copies before the tree (u_icg_copyN beside u_icg). The RTL has
# no partner for a copy, and no relation is found with them in place. One job proves a version with every
# copy folded into its original against the RTL, and a second proves that version against the routed
# netlist register by register, with each copy paired to its original. A copy is then taken to power up
# as its original, which the reset makes true because it holds every gate open.
EQUIV_COPIES_KEYS := "registers: paired" \
  "cloned_gates: allow" \
  "clock: [clk, pclk]" \
  "control_rule: off"

equiv-final: $(FINAL_NETLIST) $(NETLIST)
	$(call equiv_reference,$(EQUIV_FINAL_DIR),--remove-port scan_out)
	rm -rf $(EQUIV_COPIES_DIR) && mkdir -p $(EQUIV_COPIES_DIR)/in
	perl -0pe 's/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*([,)])/$$1/; s/^(\s*)output\s+\[31:0\]\s+scan_out;/$$1wire [31:0] scan_out;/m' \
	  $(FINAL_NETLIST) > $(EQUIV_COPIES_DIR)/in/$(TOP).v
	@grep -q '^ *wire \[31:0\] scan_out;' $(EQUIV_COPIES_DIR)/in/$(TOP).v \
	  || { echo "equivalence: scan_out is no port of $(FINAL_NETLIST)"; exit 1; }
	python3 tools/fold_gate_copies.py $(EQUIV_COPIES_DIR)/in/$(TOP).v $(EQUIV_FINAL_DIR)/in/$(TOP).v
	cp $(EQUIV_FINAL_DIR)/in/$(TOP).v $(EQUIV_COPIES_DIR)/in/folded.v
	cp $(EQUIV_FINAL_DIR)/in/ref.v.boxes $(EQUIV_COPIES_DIR)/in/ref.v.boxes
	$(call equiv_job,$(EQUIV_FINAL_DIR),proof_final,ref,$(EQUIV_RTL_KEYS) $(EQUIV_LAYOUT_KEYS))
	$(call equiv_job,$(EQUIV_COPIES_DIR),proof_final,folded,$(EQUIV_COPIES_KEYS) $(EQUIV_LAYOUT_KEYS))
