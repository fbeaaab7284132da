# Two builds of one design. BLOCK selects one; every result of a build lives under its own folder.
#   merapi_ofr     two lanes, the design of record (make signoff)
#   merapi_ofr_x4  the four-lane derivative, the same RTL with the four-lane package (make x4-signoff)
#   merapi_ofr_eco, merapi_ofr_x4_eco  each build with the CONFIG register, made on its released
#                  routed database (make config-signoff, make x4-config-signoff)
BLOCK ?= merapi_ofr

ifeq ($(BLOCK),merapi_ofr)
BUILD_ROOT := build
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
THREADS := 8
VIEW_CELL := merapi_ofr
INTEGRATION_DOC := doc/integration.rst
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
# the lane-count register change, made on each build's released routed database (eco.mk)
else ifeq ($(BLOCK),merapi_ofr_eco)
RELEASE_BLOCK := merapi_ofr
RELEASE_ROOT := build
BUILD_ROOT := build/config
DESIGN_JSON := eco/design.json
FLOW_CONFIG := flow/config.mk
THREADS := 8
VIEW_CELL := merapi_ofr
INTEGRATION_DOC := doc/integration.rst
else ifeq ($(BLOCK),merapi_ofr_x4_eco)
RELEASE_BLOCK := merapi_ofr_x4
RELEASE_ROOT := build/x4
BUILD_ROOT := build/x4/config
DESIGN_JSON := eco/design_x4.json
FLOW_CONFIG := flow/config_x4.mk
THREADS := 7
VIEW_CELL := merapi_ofr_x4
INTEGRATION_DOC := doc/integration_x4.rst
else
$(error BLOCK is merapi_ofr, merapi_ofr_x4, merapi_ofr_eco or merapi_ofr_x4_eco, not $(BLOCK))
endif

SIGNOFF_CONFIG := signoff/$(BLOCK).toml
# the package of the build: the first file of its list
BLOCK_PACKAGE := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["files"][0])')
BLOCK_LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' $(BLOCK_PACKAGE))
# the top testbench of the build: the patched copy in a register change's build
BLOCK_BENCH := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["files"][0])')

# every target of the derivative's build: make x4-synth, make x4-layout, make x4-signoff, ...
X4_BLOCK := merapi_ofr_x4
x4-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BLOCK=$(X4_BLOCK) $*

# every target of a build's register change: make config-signoff, make x4-config-signoff, ...
config-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BLOCK=$(BLOCK)_eco $*
