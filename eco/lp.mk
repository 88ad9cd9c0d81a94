# The power-recovered 1.0 GHz part: revision 1.2's patched copy with
# eco/lp.patch applied after it, in a copy of its own, and that copy
# synthesized at 1.0 ns on the updated kit

LP_DIR ?= $(BUILD)/lp
LP_SRC = $(LP_DIR)/src
LP_SYN_DIR = $(LP_DIR)/syn
LP_SOURCES := eco/lp.patch

.PHONY: lp lp-synth lp-bench

lp: $(LP_SRC)/tree.sha256

$(LP_SRC)/sources.sha256: $(REV12_DIR)/tree.sha256 FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LP_SOURCES); cat $(REV12_DIR)/tree.sha256; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SRC)/tree.sha256: $(LP_SRC)/sources.sha256
	@rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/macros $(LP_SRC)/constraints $(LP_SRC)/tools $(LP_SRC)/design.json
	@cp -r $(REV12_DIR)/rtl $(REV12_DIR)/tb $(REV12_DIR)/macros $(REV12_DIR)/constraints \
		$(REV12_DIR)/tools $(REV12_DIR)/design.json $(LP_SRC)/
	@patch --quiet --batch -p1 -d $(LP_SRC) < eco/lp.patch
	@cd $(LP_SRC) && sha256sum rtl/*.v tb/*.sv > tree.sha256.new && mv tree.sha256.new tree.sha256
	@echo "lp: patched copy in $(LP_SRC)"

# Synthesis reads design.json and the constraints from its working folder,
# so it runs inside the copy, as revision 1.2's does
lp-synth: $(LP_SYN_DIR)/beamish_tph.v

$(LP_SYN_DIR)/inputs.sha256: $(LP_SRC)/tree.sha256 $(KIT_STAMP) FORCE
	@mkdir -p $(@D)
	@{ cd $(LP_SRC) && sha256sum design.json tools/synth.tcl rtl/*.v constraints/*.sdc; sha256sum $(abspath $(KIT_STAMP)); $(SYNTHESIZE_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SYN_DIR)/beamish_tph.v: $(LP_SYN_DIR)/inputs.sha256
	cd $(LP_SRC) && FLOW_HOME=$(abspath $(KIT_HOME)) $(SYNTHESIZE) $(abspath $(LP_SYN_DIR)) $(THREADS) \
		> $(abspath $(LP_SYN_DIR))/synth.log 2>&1 || { tail -20 $(LP_SYN_DIR)/synth.log; exit 1; }
	@cat $(LP_SYN_DIR)/summary.txt

# The locked bench on the part's RTL
lp-bench: lp
	$(MAKE) --no-print-directory -C $(LP_SRC) -f $(CURDIR)/tools/tools.mk -f $(CURDIR)/tb/tb.mk bench \
		BUILD=$(abspath $(LP_DIR))/bench

# A copy of the part's RTL with the register files' read gates held open,
# for the negative cases of the gate assertions and the idle run
LP_GATE_OPEN = $(LP_DIR)/gate_open

.PHONY: lp-gate-open lp-gate-open-negative
lp-gate-open: $(LP_GATE_OPEN)/design.json

$(LP_GATE_OPEN)/design.json: $(LP_SRC)/tree.sha256 tests/faults/lp_gate_open.patch eco/design_lp.json
	@rm -rf $(LP_GATE_OPEN) && mkdir -p $(LP_GATE_OPEN)
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_GATE_OPEN)/
	@patch --quiet --batch -p1 -d $(LP_GATE_OPEN) < tests/faults/lp_gate_open.patch
	@sed 's|build/lp/src/|$(LP_GATE_OPEN)/|' eco/design_lp.json > $@

# The locked bench, as sign-off runs it, must fail on that copy by the
# wrappers' assertions
lp-gate-open-negative: $(LP_GATE_OPEN)/design.json
	@signoff run signoff/beamish_tph_lp.toml -D design=$(LP_GATE_OPEN)/design.json --only bench \
		--out $(LP_GATE_OPEN)/signoff > $(LP_GATE_OPEN)/signoff.log 2>&1; \
	if grep -q "^SIGNOFF PASS\|^SIGNOFF PARTIAL" $(LP_GATE_OPEN)/signoff.log \
			&& ! grep -q "^FAIL  bench" $(LP_GATE_OPEN)/signoff.log; then \
		echo "MISSED: the bench passed with a read gate held open"; exit 1; \
	elif grep -rqs --include='*.log' "Assertion failed in .*_rf: 'assert' failed" $(LP_GATE_OPEN)/signoff/bench; then \
		echo "caught: $$(grep -rh --include='*.log' "Assertion failed in .*_rf: 'assert' failed" $(LP_GATE_OPEN)/signoff/bench \
			| head -1 | sed 's/^.*%Error: //')"; \
	else \
		echo "the bench failed for another reason:"; tail -5 $(LP_GATE_OPEN)/signoff.log; exit 1; \
	fi
