# Revision 1.2: the frozen RTL and bench with eco/rev1_2.patch applied, in a
# copy under the build folder, and that copy synthesized on the updated kit

REV12_DIR ?= $(BUILD)/rev1_2
REV12_SYN_DIR ?= $(BUILD)/meco/syn
REV12_SOURCES := eco/rev1_2.patch design.json tools/synth.tcl $(wildcard rtl/*.v tb/*.sv macros/*.v constraints/*.sdc)

.PHONY: rev1_2 rev1_2-synth rev1_2-bench

rev1_2: $(REV12_DIR)/tree.sha256

# The copy is made again only when a source's content changes
$(REV12_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REV12_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV12_DIR)/tree.sha256: $(REV12_DIR)/sources.sha256
	@rm -rf $(REV12_DIR)/rtl $(REV12_DIR)/tb $(REV12_DIR)/macros $(REV12_DIR)/constraints $(REV12_DIR)/tools
	@mkdir -p $(REV12_DIR)/tb $(REV12_DIR)/tools
	@cp -r rtl macros constraints design.json $(REV12_DIR)/
	@cp tb/*.sv $(REV12_DIR)/tb/
	@cp tools/synth.tcl $(REV12_DIR)/tools/
	@patch --quiet --batch -p1 -d $(REV12_DIR) < eco/rev1_2.patch
	@cd $(REV12_DIR) && sha256sum rtl/*.v tb/*.sv > tree.sha256.new && mv tree.sha256.new tree.sha256
	@echo "rev1_2: patched copy in $(REV12_DIR)"

# Synthesis reads design.json and the constraints from its working folder,
# so it runs inside the copy
rev1_2-synth: $(REV12_SYN_DIR)/beamish_tph.v

$(REV12_SYN_DIR)/inputs.sha256: $(REV12_DIR)/tree.sha256 $(KIT_STAMP) FORCE
	@mkdir -p $(@D)
	@{ cd $(REV12_DIR) && sha256sum design.json tools/synth.tcl rtl/*.v constraints/*.sdc; sha256sum $(abspath $(KIT_STAMP)); $(SYNTHESIZE_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV12_SYN_DIR)/beamish_tph.v: $(REV12_SYN_DIR)/inputs.sha256
	cd $(REV12_DIR) && FLOW_HOME=$(abspath $(KIT_HOME)) $(SYNTHESIZE) $(abspath $(REV12_SYN_DIR)) $(THREADS) \
		> $(abspath $(REV12_SYN_DIR))/synth.log 2>&1 || { tail -20 $(REV12_SYN_DIR)/synth.log; exit 1; }
	@cat $(REV12_SYN_DIR)/summary.txt

# The bench of revision 1.2 on its RTL
rev1_2-bench: rev1_2
	$(MAKE) --no-print-directory -C $(REV12_DIR) -f $(CURDIR)/tools/tools.mk -f $(CURDIR)/tb/tb.mk bench \
		BUILD=$(abspath $(REV12_DIR))/build
