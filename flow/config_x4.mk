# The four-lane derivative: the two-lane block's settings, and what four lanes change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
