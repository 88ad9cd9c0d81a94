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

# West-edge window of a stage's database: 1g2-window WINDOW_STAGE=4_cts, or
# WINDOW_STAGE=beamish_tph WINDOW_SPEF=$(G12_ROUTE_DIR)/6_finish.spef for the routed part
WINDOW_STAGE ?= 4_cts
WINDOW_SPEF ?=
1g2-window:
	@mkdir -p $(G12_DIR)/window/$(WINDOW_STAGE)
	OUT=$(G12_DIR)/window/$(WINDOW_STAGE) LAYOUT=$(G12_ROUTE_DIR)/$(WINDOW_STAGE).odb SPEF=$(WINDOW_SPEF) SDC=$(G12_SDC) SHIFT_SDC=$(G12_SHIFT_SDC) \
		THREADS=$(G12_THREADS) FLOW_HOME=$(abspath $(KIT_HOME)) $(PLACE_ROUTE) flow/window.tcl \
		> $(G12_DIR)/window/$(WINDOW_STAGE)/window.log 2>&1 || { grep -h "FLOW-FAIL\|ERROR" $(G12_DIR)/window/$(WINDOW_STAGE)/window.log; tail -5 $(G12_DIR)/window/$(WINDOW_STAGE)/window.log; exit 1; }
	@grep -h "^window:" $(G12_DIR)/window/$(WINDOW_STAGE)/window.log
	@head -12 $(G12_DIR)/window/$(WINDOW_STAGE)/window.txt

# Own checks on the 1.2 GHz part
# The same checks as on the 1.0 GHz layouts, each on the part's own files.
# Every call that reaches a layout target goes through $(G12_LAYOUT), so that
# the stamps see the part's settings and nothing is rebuilt with another's.
G12_DEF = $(G12_ROUTE_DIR)/beamish_tph.def
G12_NETLIST = $(G12_ROUTE_DIR)/beamish_tph.v
G12_CHAINS = $(G12_PLACE_DIR)/scan_chains.txt
G12_HANDOFF_VARS = HANDOFF_FROM=$(G12_ROUTE_DIR) HANDOFF_DIR=$(G12_DIR)/handoff

.PHONY: 1g2-own-checks 1g2-equiv 1g2-handoff 1g2-handoff-check 1g2-handoff-check-negative
1g2-own-checks: 1g2-gds kit
	$(MAKE) --no-print-directory withdrawn-check WITHDRAWN_NETLIST=$(G12_NETLIST)
	$(MAKE) --no-print-directory 1g2-equiv
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(G12_NETLIST)
	$(G12_LAYOUT) scan-shift scan-shift-negative SCAN_NETLIST=$(G12_NETLIST) SCAN_CHAINS=$(G12_CHAINS) SCAN_DIR=$(G12_DIR)/scan_shift
	$(G12_LAYOUT) clock-check clock-check-negative CLOCK_CHECK_LAYOUT=$(G12_ROUTE_DIR)/beamish_tph.odb \
		CLOCK_CHECK_DIR=$(G12_DIR)/clock_check CLOCK_CHECK_FLOW_HOME=$(abspath $(KIT_HOME))
	$(G12_LAYOUT) slvt-check slvt-check-negative SLVT_DEF=$(G12_DEF)
	python3 checks/floorplan_check.py --routed --def $(G12_DEF) --chains $(G12_CHAINS)
	$(G12_LAYOUT) floorplan-check floorplan-check-negative
	$(MAKE) --no-print-directory macro-check macro-check-negative MACRO_DEF=$(G12_DEF) MACRO_BASE=$(ECO_DIR)/beamish_tph.def \
		FLOW_HOME=$(abspath $(KIT_HOME))
	$(G12_LAYOUT) spare-check spare-check-negative SPARE_DEF=$(G12_DEF) SPARE_CHAINS=$(G12_CHAINS) SPARE_WORK=$(G12_DIR)/spare_check
	$(MAKE) --no-print-directory 1g2-handoff-check 1g2-handoff-check-negative

# The routed netlist against the part's synthesized netlist, in functional mode
1g2-equiv: $(G12_SYN_DIR)/beamish_tph.v
	$(CHECK_NETLISTS) $(G12_SYN_DIR)/beamish_tph.v $(G12_NETLIST) $(G12_DIR)/equiv $(THREADS)

# Hand-off views: the same set as revision 1.2's, from the part's layout, and
# an abstract that equals release 1.1's
1g2-handoff: 1g2-gds
	@$(MAKE) --no-print-directory handoff $(G12_HANDOFF_VARS)

1g2-handoff-check: 1g2-handoff
	@$(MAKE) --no-print-directory handoff-check $(G12_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff
	python3 checks/lef_same.py $(HANDOFF_DIR)/beamish_tph.lef $(G12_DIR)/handoff/beamish_tph.lef

1g2-handoff-check-negative: 1g2-handoff
	@$(MAKE) --no-print-directory handoff-check-negative $(G12_HANDOFF_VARS)
	@sed '0,/RECT  \([0-9.]*\)0 /s//RECT  \11 /' $(G12_DIR)/handoff/beamish_tph.lef > $(G12_DIR)/handoff/work/moved.lef
	@if cmp -s $(G12_DIR)/handoff/beamish_tph.lef $(G12_DIR)/handoff/work/moved.lef; then \
		echo "1g2-handoff: nothing to spoil in the abstract"; exit 1; fi
	@if python3 checks/lef_same.py $(HANDOFF_DIR)/beamish_tph.lef $(G12_DIR)/handoff/work/moved.lef; then \
		echo "MISSED: a moved rectangle passed the abstract comparison"; exit 1; \
	else echo "caught: a moved rectangle in the abstract"; fi
