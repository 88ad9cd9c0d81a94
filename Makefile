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
-include eco/eco.mk
-include flow/handoff.mk
-include flow/probe.mk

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

# Sign-off: every level from a clean checkout to GDS, the kit-update ECO
# after the base, the sign-off command on each and our own checks
.PHONY: signoff own-checks eco-own-checks eco-equiv eco-equiv-negative
signoff: gds eco-gds eco-synth own-checks eco-own-checks
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=eco || status=1; \
	exit $$status

own-checks: gds
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(BUILD)/route/beamish_tph.v
	$(MAKE) --no-print-directory scan-shift scan-shift-negative
	$(MAKE) --no-print-directory clock-check clock-check-negative
	$(MAKE) --no-print-directory post-route-negative
	$(MAKE) --no-print-directory slvt-check slvt-check-negative
	$(MAKE) --no-print-directory floorplan-check floorplan-check-negative
	$(MAKE) --no-print-directory spare-check spare-check-negative
	$(MAKE) --no-print-directory route-probe

eco-own-checks: eco-gds
	$(MAKE) --no-print-directory kit-check kit-check-negative
	$(MAKE) --no-print-directory withdrawn-check withdrawn-check-negative WITHDRAWN_NETLIST=$(ECO_DIR)/beamish_tph.v
	$(MAKE) --no-print-directory eco-equiv eco-equiv-negative
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_DIR)/beamish_tph.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/beamish_tph.v SCAN_DIR=$(BUILD)/eco/scan_shift
	$(MAKE) --no-print-directory clock-check CLOCK_CHECK_LAYOUT=$(ECO_DIR)/beamish_tph.odb \
		CLOCK_CHECK_DIR=$(BUILD)/eco/clock_check CLOCK_CHECK_FLOW_HOME=$(abspath $(KIT_HOME))
	$(MAKE) --no-print-directory slvt-check SLVT_DEF=$(ECO_DIR)/beamish_tph.def
	python3 checks/floorplan_check.py --routed --def $(ECO_DIR)/beamish_tph.def --chains $(PLACE_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory eco-spare-check macro-check macro-check-negative
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-negative

# The ECO netlist against the base's synthesized netlist, in functional mode
ECO_EQUIV_DIR ?= $(BUILD)/eco/equiv
eco-equiv: $(ECO_DIR)/beamish_tph.v $(SYN_DIR)/beamish_tph.v
	$(CHECK_NETLISTS) $(SYN_DIR)/beamish_tph.v $(ECO_DIR)/beamish_tph.v $(ECO_EQUIV_DIR) $(THREADS)

# The same with one XOR of the ECO netlist turned into an XNOR must fail
eco-equiv-negative: $(ECO_DIR)/beamish_tph.v $(SYN_DIR)/beamish_tph.v
	@mkdir -p $(ECO_EQUIV_DIR)_negative
	@sed '0,/XOR2x2_ASAP7_75t_L /s//XNOR2x2_ASAP7_75t_L /' $(ECO_DIR)/beamish_tph.v > $(ECO_EQUIV_DIR)_negative/spoiled.v
	@if cmp -s $(ECO_DIR)/beamish_tph.v $(ECO_EQUIV_DIR)_negative/spoiled.v; then echo "eco-equiv-negative: nothing to spoil"; exit 1; fi
	@if $(CHECK_NETLISTS) $(SYN_DIR)/beamish_tph.v $(ECO_EQUIV_DIR)_negative/spoiled.v $(ECO_EQUIV_DIR)_negative/work $(THREADS) \
			> $(ECO_EQUIV_DIR)_negative/run.log 2>&1; then \
		echo "MISSED: an XOR turned into an XNOR passed the equivalence check"; exit 1; \
	else \
		echo "caught: $$(grep -m1 'equiv: FAIL' $(ECO_EQUIV_DIR)_negative/run.log | sed "s|$$(readlink -f $(BUILD))/|$(BUILD)/|g")"; \
	fi
