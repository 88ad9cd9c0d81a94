# Beamish-TPH build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all bench model synth place signoff clean
all: place

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk

clean:
	rm -rf $(BUILD)/*

# Landing check, as .ci/run calls it
SIGNOFF_CONFIG := signoff/beamish_tph.toml
.PHONY: ci ci-function ci-early
ci: ci-function place equiv ci-early floorplan-check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/beamish_tph.def --out $(BUILD)/ci/early

# Sign-off: every level from a clean checkout to GDS, the sign-off command and our own checks
.PHONY: signoff own-checks
signoff: gds own-checks
	signoff run $(SIGNOFF_CONFIG)

own-checks: gds
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(BUILD)/route/beamish_tph.v
	$(MAKE) --no-print-directory scan-shift scan-shift-negative
	$(MAKE) --no-print-directory clock-check clock-check-negative
	$(MAKE) --no-print-directory post-route-negative
	$(MAKE) --no-print-directory slvt-check slvt-check-negative
	$(MAKE) --no-print-directory floorplan-check floorplan-check-negative
