# The 1.2 GHz part, beamish_tph_1g2
# Revision 1.2's patched copy synthesized at 0.833 ns on the updated kit, then
# the same layout stages as the 1.0 GHz part in folders of their own, with the
# updated kit as the platform and the part's own constraints. The 1.0 GHz
# part's outline file gives the die, so the floorplan, macros and pins come
# out as release 1.1's; flow/settings_1g2.tcl holds the settings that differ.

G12_DIR ?= $(BUILD)/1g2
G12_SRC = $(G12_DIR)/src
G12_SYN_DIR = $(G12_DIR)/syn
G12_PLACE_DIR = $(G12_DIR)/place
G12_ROUTE_DIR = $(G12_DIR)/route
G12_SDC = constraints/1g2/func.sdc
G12_SHIFT_SDC = constraints/1g2/shift.sdc
G12_THREADS ?= $(THREADS)

.PHONY: 1g2-synth 1g2-place 1g2-cts 1g2-route 1g2-gds
1g2-synth: $(G12_SYN_DIR)/beamish_tph.v

# Synthesis runs in a copy of revision 1.2's tree whose constraints are the
# part's own, since it reads design.json and constraints/func.sdc from its
# working folder.
$(G12_SYN_DIR)/inputs.sha256: $(REV12_DIR)/tree.sha256 $(KIT_STAMP) $(wildcard constraints/1g2/*.sdc) FORCE
	@mkdir -p $(@D)
	@{ cd $(REV12_DIR) && sha256sum design.json tools/synth.tcl rtl/*.v; cd $(CURDIR); \
		sha256sum constraints/1g2/*.sdc $(abspath $(KIT_STAMP)); $(SYNTHESIZE_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G12_SYN_DIR)/beamish_tph.v: $(G12_SYN_DIR)/inputs.sha256
	@rm -rf $(G12_SRC) && mkdir -p $(G12_SRC)/constraints $(G12_SRC)/tools
	@cp -r $(REV12_DIR)/rtl $(REV12_DIR)/design.json $(G12_SRC)/
	@cp $(REV12_DIR)/tools/synth.tcl $(G12_SRC)/tools/
	@cp constraints/1g2/*.sdc $(G12_SRC)/constraints/
	cd $(G12_SRC) && FLOW_HOME=$(abspath $(KIT_HOME)) $(SYNTHESIZE) $(abspath $(G12_SYN_DIR)) $(G12_THREADS) \
		> $(abspath $(G12_SYN_DIR))/synth.log 2>&1 || { tail -20 $(G12_SYN_DIR)/synth.log; exit 1; }
	@cat $(G12_SYN_DIR)/summary.txt

# Layout: the stages of flow/flow.mk, given the part's folders, netlist,
# constraints, kit and settings
G12_LAYOUT = $(MAKE) --no-print-directory SYN_GIVEN=1 SYN_DIR=$(G12_SYN_DIR) \
	PLACE_DIR=$(G12_PLACE_DIR) ROUTE_DIR=$(G12_ROUTE_DIR) PLACE_SDC=$(G12_SDC) SHIFT_SDC=$(G12_SHIFT_SDC) \
	FLOW_HOME=$(abspath $(KIT_HOME)) FLOW_SETTINGS=flow/settings_1g2.tcl \
	PLACE_THREADS=$(G12_THREADS) ROUTE_THREADS=$(G12_THREADS)

1g2-place: $(G12_SYN_DIR)/beamish_tph.v
	$(G12_LAYOUT) place

1g2-cts: $(G12_SYN_DIR)/beamish_tph.v
	$(G12_LAYOUT) cts

1g2-route: $(G12_SYN_DIR)/beamish_tph.v
	$(G12_LAYOUT) route

1g2-gds: $(G12_SYN_DIR)/beamish_tph.v
	$(G12_LAYOUT) route gds

# West-edge window of a stage's database: 1g2-window WINDOW_STAGE=4_cts
WINDOW_STAGE ?= 4_cts
1g2-window:
	@mkdir -p $(G12_DIR)/window/$(WINDOW_STAGE)
	OUT=$(G12_DIR)/window/$(WINDOW_STAGE) LAYOUT=$(G12_ROUTE_DIR)/$(WINDOW_STAGE).odb SDC=$(G12_SDC) SHIFT_SDC=$(G12_SHIFT_SDC) \
		THREADS=$(G12_THREADS) FLOW_HOME=$(abspath $(KIT_HOME)) $(PLACE_ROUTE) flow/window.tcl \
		> $(G12_DIR)/window/$(WINDOW_STAGE)/window.log 2>&1 || { grep -h "FLOW-FAIL\|ERROR" $(G12_DIR)/window/$(WINDOW_STAGE)/window.log; tail -5 $(G12_DIR)/window/$(WINDOW_STAGE)/window.log; exit 1; }
	@grep -h "^window:" $(G12_DIR)/window/$(WINDOW_STAGE)/window.log
	@head -12 $(G12_DIR)/window/$(WINDOW_STAGE)/window.txt
