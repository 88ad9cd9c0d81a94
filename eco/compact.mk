# The compact part's RTL: the power-recovered part's patched copy with
# eco/latency_drain.patch and then eco/fresh_first.patch applied after it, in
# a copy of its own, and that copy synthesized at 1.0 ns on the updated kit

COMPACT_SRC = $(BUILD)/compact/src
COMPACT_SYN_DIR = $(BUILD)/compact/syn
COMPACT_SOURCES := eco/latency_drain.patch eco/fresh_first.patch

.PHONY: compact-rtl compact-synth compact-bench

compact-rtl: $(COMPACT_SRC)/tree.sha256

$(COMPACT_SRC)/sources.sha256: $(LP_SRC)/tree.sha256 FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(COMPACT_SOURCES); cat $(LP_SRC)/tree.sha256; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_SRC)/tree.sha256: $(COMPACT_SRC)/sources.sha256
	@rm -rf $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_SRC)/macros $(COMPACT_SRC)/constraints $(COMPACT_SRC)/tools \
		$(COMPACT_SRC)/design.json
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/macros $(LP_SRC)/constraints $(LP_SRC)/tools $(LP_SRC)/design.json \
		$(COMPACT_SRC)/
	@patch --quiet --batch -p1 -d $(COMPACT_SRC) < eco/latency_drain.patch
	@patch --quiet --batch -p1 -d $(COMPACT_SRC) < eco/fresh_first.patch
	@cd $(COMPACT_SRC) && sha256sum rtl/*.v tb/*.sv > tree.sha256.new && mv tree.sha256.new tree.sha256
	@echo "compact: patched copy in $(COMPACT_SRC)"

# Synthesis runs inside the copy, as the power-recovered part's does
compact-synth: $(COMPACT_SYN_DIR)/beamish_tph.v

$(COMPACT_SYN_DIR)/inputs.sha256: $(COMPACT_SRC)/tree.sha256 $(KIT_STAMP) FORCE
	@mkdir -p $(@D)
	@{ cd $(COMPACT_SRC) && sha256sum design.json tools/synth.tcl rtl/*.v constraints/*.sdc; sha256sum $(abspath $(KIT_STAMP)); $(SYNTHESIZE_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_SYN_DIR)/beamish_tph.v: $(COMPACT_SYN_DIR)/inputs.sha256
	cd $(COMPACT_SRC) && FLOW_HOME=$(abspath $(KIT_HOME)) $(SYNTHESIZE) $(abspath $(COMPACT_SYN_DIR)) $(THREADS) \
		> $(abspath $(COMPACT_SYN_DIR))/synth.log 2>&1 || { tail -20 $(COMPACT_SYN_DIR)/synth.log; exit 1; }
	@cat $(COMPACT_SYN_DIR)/summary.txt

# The locked bench on the part's RTL
compact-bench: compact-rtl
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) -f $(CURDIR)/tools/tools.mk -f $(CURDIR)/tb/tb.mk bench \
		BUILD=$(abspath $(BUILD)/compact)/bench
