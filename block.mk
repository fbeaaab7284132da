# Two builds of one design. BLOCK selects one; every result of a build lives under its own folder.
#   merapi_ofr     two lanes, the design of record (make signoff)
#   merapi_ofr_x4  the four-lane derivative, the same RTL with the four-lane package (make x4-signoff)
BLOCK ?= merapi_ofr

ifeq ($(BLOCK),merapi_ofr)
BUILD_ROOT := build
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
THREADS := 8
VIEW_CELL := merapi_ofr
INTEGRATION_DOC := doc/integration.rst
# revision B re-derived the outline, so pins keep their order, layer and edge but not their place
PIN_ARGS := --outline-changed
else ifeq ($(BLOCK),merapi_ofr_x4)
BUILD_ROOT := build/x4
DESIGN_JSON := design_x4.json
FLOW_CONFIG := flow/config_x4.mk
# The two builds run side by side in CI, on 8 and 7 of the 15 cores. A layout repeats exactly only at the
# same thread count, so each build keeps its own.
THREADS := 7
# The hand-off views carry the derivative's own cell name, so that an integrator cannot take one build's
# views for the other's; the RTL's top module stays merapi_ofr in both, as the testbench instantiates it.
VIEW_CELL := merapi_ofr_x4
INTEGRATION_DOC := doc/integration_x4.rst
else
$(error BLOCK is merapi_ofr or merapi_ofr_x4, not $(BLOCK))
endif

SIGNOFF_CONFIG := signoff/$(BLOCK).toml
# the package of the build: the first file of its list
BLOCK_PACKAGE := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["files"][0])')
BLOCK_LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' $(BLOCK_PACKAGE))
# the top testbench of the build
BLOCK_BENCH := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["files"][0])')

# every target of the derivative's build: make x4-synth, make x4-layout, make x4-signoff, ...
X4_BLOCK := merapi_ofr_x4
x4-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BLOCK=$(X4_BLOCK) $*

