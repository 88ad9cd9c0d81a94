# Beamish-TPH build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all bench model synth place signoff clean
all: place

include tools/tools.mk
-include tb/tb.mk
-include tests/round_trip.mk
-include model/model.mk
-include flow/flow.mk
-include flow/meco.mk
-include checks/checks.mk
-include eco/eco.mk
-include eco/rev1_2.mk
-include eco/lp.mk
-include eco/compact.mk
-include tests/credit_return.mk
-include tests/round_robin.mk
-include flow/1g2.mk
-include flow/lp.mk
-include flow/compact.mk
-include checks/idle.mk
-include checks/gate_activity.mk
-include flow/handoff.mk
-include flow/probe.mk

clean:
	rm -rf $(BUILD)/*

# Landing check, as .ci/run calls it
SIGNOFF_CONFIG := signoff/beamish_tph.toml
.PHONY: ci ci-function ci-function-1-2 ci-function-1g2 ci-function-lp ci-idle-lp ci-compact ci-early
ci: ci-function ci-function-1-2 ci-function-1g2 ci-function-lp ci-idle-lp ci-compact place equiv ci-early floorplan-check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/function

# Revision 1.2's RTL and bench, from the patched copy. Its variant names
# the updated kit's libraries, so the kit copy is made first.
ci-function-1-2: rev1_2 kit
	signoff run $(SIGNOFF_CONFIG) -D variant=meco --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/function_1_2

# The 1.2 GHz part's lock, design and bench at its own clocks. Its RTL and
# bench are revision 1.2's, whose mutants and coverage the group above runs.
ci-function-1g2: rev1_2 kit
	signoff run signoff/beamish_tph_1g2.toml --only lock,design,bench --out $(BUILD)/ci/function_1g2

# The power-recovered part's lock, design and bench at the 1.0 GHz clocks,
# and mutants and coverage on its RTL, which is the one that changes; its
# mutants come from the modules that its patch changes
ci-function-lp: lp kit
	signoff run signoff/beamish_tph_lp.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/function_lp

# Its idle run on the RTL, and the negative cases that need no layout; its
# gate-activity run with the tracker faults
ci-idle-lp: lp-idle-rtl
	@$(MAKE) --no-print-directory lp-idle-gate-open-negative
	@$(MAKE) --no-print-directory lp-gate-open-negative
	@$(MAKE) --no-print-directory lp-gate-activity lp-gate-activity-negative

# The compact part's lock, design and bench, and mutants and coverage on its
# RTL, which is the power-recovered part's with the backlog drain and the
# fresh-line priority; its gate-activity run with the tracker faults, the
# credit-return probe and the round-robin bench, each with its negative
ci-compact: compact-rtl kit
	signoff run signoff/beamish_tph_compact.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/compact
	@$(MAKE) --no-print-directory compact-gate-activity compact-gate-activity-negative
	@$(MAKE) --no-print-directory credit-return-probe credit-return-probe-negative
	@$(MAKE) --no-print-directory round-robin round-robin-negative

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/beamish_tph.def --out $(BUILD)/ci/early

# Sign-off: every level from a clean checkout to GDS, the kit-update ECO
# after the base, revision 1.2's metal change after that, the 1.2 GHz part,
# the power-recovered part and its compact layout, our own checks, the
# sign-off command on each, one after another, and the power of revision 1.2
# and the power-recovered part by group
.PHONY: signoff own-checks eco-own-checks eco-equiv eco-equiv-negative meco-own-checks meco-equiv meco-equiv-negative
signoff: gds eco-gds eco-synth meco-gds rev1_2-synth 1g2-gds lp-gds compact-gds own-checks eco-own-checks meco-own-checks \
		1g2-own-checks lp-own-checks compact-own-checks
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=eco || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=meco || status=1; \
	signoff run signoff/beamish_tph_1g2.toml || status=1; \
	signoff run signoff/beamish_tph_lp.toml || status=1; \
	signoff run signoff/beamish_tph_compact.toml || status=1; \
	$(MAKE) --no-print-directory lp-power-table || status=1; \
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

meco-own-checks: meco-gds rev1_2-synth
	$(MAKE) --no-print-directory withdrawn-check WITHDRAWN_NETLIST=$(MECO_DIR)/beamish_tph.v
	$(MAKE) --no-print-directory meco-equiv meco-equiv-negative
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(MECO_DIR)/beamish_tph.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(MECO_DIR)/beamish_tph.v SCAN_CHAINS=$(MECO_DIR)/scan_chains.txt \
		SCAN_DIR=$(BUILD)/meco/scan_shift
	$(MAKE) --no-print-directory scan-shift-negative SCAN_NETLIST=$(MECO_DIR)/beamish_tph.v SCAN_CHAINS=$(MECO_DIR)/scan_chains.txt \
		SCAN_DIR=$(BUILD)/meco/scan_shift
	$(MAKE) --no-print-directory clock-check CLOCK_CHECK_LAYOUT=$(MECO_DIR)/beamish_tph.odb \
		CLOCK_CHECK_DIR=$(BUILD)/meco/clock_check CLOCK_CHECK_FLOW_HOME=$(abspath $(KIT_HOME))
	$(MAKE) --no-print-directory slvt-check SLVT_DEF=$(MECO_DIR)/beamish_tph.def
	python3 checks/floorplan_check.py --routed --def $(MECO_DIR)/beamish_tph.def --chains $(MECO_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory meco-chains-negative
	$(MAKE) --no-print-directory macro-check MACRO_DEF=$(MECO_DIR)/beamish_tph.def
	$(MAKE) --no-print-directory meco-spare-check meco-spare-check-negative meco-masks
	$(MAKE) --no-print-directory meco-handoff-check meco-handoff-check-negative

# Revision 1.2's routed netlist against revision 1.2 synthesized, in functional mode
MECO_EQUIV_DIR ?= $(BUILD)/meco/equiv
meco-equiv: $(MECO_DIR)/beamish_tph.v $(REV12_SYN_DIR)/beamish_tph.v
	$(CHECK_NETLISTS) $(REV12_SYN_DIR)/beamish_tph.v $(MECO_DIR)/beamish_tph.v $(MECO_EQUIV_DIR) $(THREADS)

# The same against release 1.1's synthesized netlist must fail: the change
# is a change of function
meco-equiv-negative: $(MECO_DIR)/beamish_tph.v $(ECO_SYN_DIR)/beamish_tph.v
	@mkdir -p $(MECO_EQUIV_DIR)_negative
	@if $(CHECK_NETLISTS) $(ECO_SYN_DIR)/beamish_tph.v $(MECO_DIR)/beamish_tph.v $(MECO_EQUIV_DIR)_negative/work $(THREADS) \
			> $(MECO_EQUIV_DIR)_negative/run.log 2>&1; then \
		echo "MISSED: revision 1.2 passed as equal to release 1.1"; exit 1; \
	else \
		echo "caught: $$(grep -m1 'equiv: FAIL' $(MECO_EQUIV_DIR)_negative/run.log | sed "s|$$(readlink -f $(BUILD))/|$(BUILD)/|g")"; \
	fi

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
