# Gate-activity run on the power-recovered part's RTL, and its tracker faults

GATE_ACTIVITY_DIR = $(LP_DIR)/gate_activity
GATE_ACTIVITY_BENCH = $(CURDIR)/checks/gate_activity_tb.sv
GATE_ACTIVITY_THREADS ?= 4
GATE_ACTIVITY_TIMEOUT ?= 300
GATE_ACTIVITY_FAULTS = lp_group13_alloc_compare lp_group14_response_compare lp_group11_retire_compare

# $(call gate_activity_run,DESIGN,FOLDER): the run and its verdict
# A run that ends without a verdict line has not run, and fails whatever its exit.
define gate_activity_run
	@mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) > $(2)/files.txt \
		|| { echo "GATE-ACTIVITY FAIL: no file list in $(1)"; exit 1; }
	@for file in $$(cat $(2)/files.txt); do \
		[ -f "$$file" ] || { echo "GATE-ACTIVITY FAIL: $$file of $(1) is missing"; exit 1; }; done
	@{ sed 's|^\([^/]\)|$(CURDIR)/\1|' $(2)/files.txt; \
		printf '%s\n' $(abspath $(TB_CELLS)) $(IDLE_MACRO_MODELS) $(GATE_ACTIVITY_BENCH); } > $(2)/run.f
	@cd $(2) && start=$$(date +%s%N); \
	timeout $(GATE_ACTIVITY_TIMEOUT) $(SIMULATE) -f run.f --top gate_activity_tb --seed 1 --threads $(GATE_ACTIVITY_THREADS) \
		> run.log 2>&1; status=$$?; \
	seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	grep -h "^GATE-ACTIVITY " run.log; \
	if [ $$status -eq 0 ] && grep -q "^GATE-ACTIVITY PASS" run.log && ! grep -q "^GATE-ACTIVITY FAIL" run.log; then \
		echo "gate-activity: PASS $(1), $$seconds s"; \
	elif grep -q "^GATE-ACTIVITY \(PASS\|FAIL\)" run.log; then \
		echo "gate-activity: FAIL $(1) (exit $$status), $$seconds s"; exit 1; \
	else \
		echo "GATE-ACTIVITY FAIL: the run ended without a verdict (exit $$status), see $(2)/run.log"; tail -5 run.log; exit 1; \
	fi
endef

.PHONY: lp-gate-activity lp-gate-activity-negative
lp-gate-activity: lp $(TB_CELLS)
	$(call gate_activity_run,eco/design_lp.json,$(GATE_ACTIVITY_DIR)/lp)

# Copies of the part's RTL, each with one tracker group compare stuck at 1
$(GATE_ACTIVITY_DIR)/%/design.json: $(LP_SRC)/tree.sha256 tests/faults/%.patch eco/design_lp.json
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(LP_SRC)/rtl $(@D)/
	@patch --quiet --batch -p1 -d $(@D) < tests/faults/$*.patch
	@sed 's|build/lp/src/|$(abspath $(@D))/|' eco/design_lp.json > $@

# Each copy must fail, and on the group that its fault opens:
# $(call gate_activity_negative,FOLDER)
define gate_activity_negative
	@for fault in $(GATE_ACTIVITY_FAULTS); do \
		group=$$(echo $$fault | sed 's/^lp_group\([0-9]*\)_.*/\1/'); \
		log=$(1)/$$fault.log; \
		if $(MAKE) --no-print-directory gate-activity-run GATE_ACTIVITY_DESIGN=$(1)/$$fault/design.json \
				GATE_ACTIVITY_OUT=$(1)/$$fault/run > $$log 2>&1; then \
			echo "MISSED: $$fault passed the gate-activity run"; exit 1; \
		elif grep -q "^GATE-ACTIVITY FAIL: group $$group .* gate clocked in cycle" $$log; then \
			echo "caught: $$fault, $$(grep -m1 '^GATE-ACTIVITY FAIL' $$log | sed 's/^GATE-ACTIVITY FAIL: //')"; \
		else \
			echo "MISSED: $$fault failed for another reason:"; grep "FAIL" $$log | head -3; exit 1; \
		fi; \
	done
endef

lp-gate-activity-negative: lp $(TB_CELLS) $(foreach fault,$(GATE_ACTIVITY_FAULTS),$(GATE_ACTIVITY_DIR)/$(fault)/design.json)
	$(call gate_activity_negative,$(GATE_ACTIVITY_DIR))

.PHONY: gate-activity-run
gate-activity-run:
	$(call gate_activity_run,$(GATE_ACTIVITY_DESIGN),$(GATE_ACTIVITY_OUT))

# The same run and faults on the compact part's RTL, whose tracker is the
# power-recovered part's
COMPACT_GATE_ACTIVITY_DIR = $(BUILD)/compact/gate_activity

.PHONY: compact-gate-activity compact-gate-activity-negative
compact-gate-activity: compact-rtl $(TB_CELLS)
	$(call gate_activity_run,eco/design_compact.json,$(COMPACT_GATE_ACTIVITY_DIR)/compact)

$(COMPACT_GATE_ACTIVITY_DIR)/%/design.json: $(COMPACT_SRC)/tree.sha256 tests/faults/%.patch eco/design_compact.json
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(COMPACT_SRC)/rtl $(@D)/
	@patch --quiet --batch -p1 -d $(@D) < tests/faults/$*.patch
	@sed 's|build/compact/src/|$(abspath $(@D))/|' eco/design_compact.json > $@

compact-gate-activity-negative: compact-rtl $(TB_CELLS) \
		$(foreach fault,$(GATE_ACTIVITY_FAULTS),$(COMPACT_GATE_ACTIVITY_DIR)/$(fault)/design.json)
	$(call gate_activity_negative,$(COMPACT_GATE_ACTIVITY_DIR))
