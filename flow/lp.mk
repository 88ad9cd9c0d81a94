# The power-recovered 1.0 GHz part, beamish_tph_lp
# The part's patched copy synthesized at 1.0 ns on the updated kit (eco/lp.mk),
# then the layout stages of the 1.0 GHz part in folders of their own, with the
# updated kit as the platform, the 1.0 GHz constraints and a power-recovery
# stage before the finish. The 1.0 GHz part's outline file gives the die, so
# the floorplan, macros and pins come out as release 1.1's;
# flow/settings_lp.tcl holds the settings that differ.

LP_PLACE_DIR = $(LP_DIR)/place
LP_ROUTE_DIR = $(LP_DIR)/route
LP_THREADS ?= $(THREADS)

LP_LAYOUT = $(MAKE) --no-print-directory SYN_GIVEN=1 SYN_DIR=$(LP_SYN_DIR) \
	PLACE_DIR=$(LP_PLACE_DIR) ROUTE_DIR=$(LP_ROUTE_DIR) FINISH_FROM=5_recover \
	FLOW_HOME=$(abspath $(KIT_HOME)) FLOW_SETTINGS=flow/settings_lp.tcl \
	PLACE_THREADS=$(LP_THREADS) ROUTE_THREADS=$(LP_THREADS)

.PHONY: lp-place lp-cts lp-route lp-gds
lp-place: $(LP_SYN_DIR)/beamish_tph.v
	$(LP_LAYOUT) place

lp-cts: $(LP_SYN_DIR)/beamish_tph.v
	$(LP_LAYOUT) cts

lp-route: $(LP_SYN_DIR)/beamish_tph.v
	$(LP_LAYOUT) route

lp-gds: $(LP_SYN_DIR)/beamish_tph.v
	$(LP_LAYOUT) route gds

# Own checks on the power-recovered part
# The same checks as on the 1.2 GHz part, each on this part's files, with
# the RTL's four-state reset check on the patched copy as well. Every call
# that reaches a layout target goes through $(LP_LAYOUT), so that the stamps
# see the part's settings and nothing is rebuilt with another's.
LP_DEF = $(LP_ROUTE_DIR)/beamish_tph.def
LP_NETLIST = $(LP_ROUTE_DIR)/beamish_tph.v
LP_CHAINS = $(LP_PLACE_DIR)/scan_chains.txt
LP_HANDOFF_VARS = HANDOFF_FROM=$(LP_ROUTE_DIR) HANDOFF_DIR=$(LP_DIR)/handoff
LP_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/design_lp.json'))['files']))"))

.PHONY: lp-own-checks lp-equiv lp-handoff lp-handoff-check lp-handoff-check-negative
lp-own-checks: lp-gds kit
	$(MAKE) --no-print-directory withdrawn-check WITHDRAWN_NETLIST=$(LP_NETLIST)
	$(MAKE) --no-print-directory lp-equiv
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DIR=$(LP_DIR)/xcheck XCHECK_RTL="$(LP_RTL)"
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_DIR=$(LP_DIR)/xcheck XCHECK_NETLIST=$(LP_NETLIST)
	$(LP_LAYOUT) scan-shift scan-shift-negative SCAN_NETLIST=$(LP_NETLIST) SCAN_CHAINS=$(LP_CHAINS) SCAN_DIR=$(LP_DIR)/scan_shift
	$(LP_LAYOUT) clock-check clock-check-negative CLOCK_CHECK_LAYOUT=$(LP_ROUTE_DIR)/beamish_tph.odb \
		CLOCK_CHECK_DIR=$(LP_DIR)/clock_check CLOCK_CHECK_FLOW_HOME=$(abspath $(KIT_HOME))
	$(LP_LAYOUT) slvt-check slvt-check-negative SLVT_DEF=$(LP_DEF)
	python3 checks/floorplan_check.py --routed --def $(LP_DEF) --chains $(LP_CHAINS)
	$(LP_LAYOUT) floorplan-check floorplan-check-negative
	$(MAKE) --no-print-directory macro-check macro-check-negative MACRO_DEF=$(LP_DEF) MACRO_BASE=$(ECO_DIR)/beamish_tph.def \
		FLOW_HOME=$(abspath $(KIT_HOME))
	$(LP_LAYOUT) spare-check spare-check-negative SPARE_DEF=$(LP_DEF) SPARE_CHAINS=$(LP_CHAINS) SPARE_WORK=$(LP_DIR)/spare_check
	$(MAKE) --no-print-directory lp-handoff-check lp-handoff-check-negative
	$(MAKE) --no-print-directory lp-idle
	$(MAKE) --no-print-directory lp-gate-activity lp-gate-activity-negative
	$(MAKE) --no-print-directory lp-port-compare-negative

# The routed netlist against the part's synthesized netlist, in functional mode
lp-equiv: $(LP_SYN_DIR)/beamish_tph.v
	$(CHECK_NETLISTS) $(LP_SYN_DIR)/beamish_tph.v $(LP_NETLIST) $(LP_DIR)/equiv $(THREADS)

# Hand-off views: the same set as revision 1.2's, from the part's layout, and
# an abstract that equals release 1.1's
lp-handoff: lp-gds
	@$(MAKE) --no-print-directory handoff $(LP_HANDOFF_VARS)

lp-handoff-check: lp-handoff
	@$(MAKE) --no-print-directory handoff-check $(LP_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff
	python3 checks/lef_same.py $(HANDOFF_DIR)/beamish_tph.lef $(LP_DIR)/handoff/beamish_tph.lef

lp-handoff-check-negative: lp-handoff
	@$(MAKE) --no-print-directory handoff-check-negative $(LP_HANDOFF_VARS)
	@sed '0,/RECT  \([0-9.]*\)0 /s//RECT  \11 /' $(LP_DIR)/handoff/beamish_tph.lef > $(LP_DIR)/handoff/work/moved.lef
	@if cmp -s $(LP_DIR)/handoff/beamish_tph.lef $(LP_DIR)/handoff/work/moved.lef; then \
		echo "lp-handoff: nothing to spoil in the abstract"; exit 1; fi
	@if python3 checks/lef_same.py $(HANDOFF_DIR)/beamish_tph.lef $(LP_DIR)/handoff/work/moved.lef; then \
		echo "MISSED: a moved rectangle passed the abstract comparison"; exit 1; \
	else echo "caught: a moved rectangle in the abstract"; fi

# Idle run of the part
# Its RTL and its routed netlist must leave all 24 macro clock pins still,
# and its idle power at TT must stay within the target. Revision 1.2's
# layout must fail the same power limit, and the copy with the read gates
# held open must fail the RTL run on those ten pins.
LP_IDLE_POWER_MAX ?= 15

# $(call idle_power_within,FOLDER,LIMIT): exit 0 only with a figure at or under the limit
idle_power_within = power=$$(sed -n 's/^idle-power: .* instances, \([0-9.]*\) mW in all.*/\1/p' $(1)/power/power.log); \
	if [ -z "$$power" ]; then echo "idle power: no figure in $(1)/power/power.log"; exit 1; fi; \
	if awk -v power=$$power -v limit=$(2) 'BEGIN { exit !(power <= limit) }'; then \
		echo "idle power: PASS $$power mW, at most $(2) mW"; \
	else echo "idle power: FAIL $$power mW, over $(2) mW"; exit 1; fi

.PHONY: lp-idle lp-idle-rtl lp-idle-negative lp-idle-gate-open-negative
lp-idle-rtl: lp
	$(MAKE) --no-print-directory idle-rtl IDLE_DESIGN=eco/design_lp.json IDLE_OUT=lp

lp-idle: lp-gds lp-idle-rtl
	$(MAKE) --no-print-directory idle-netlist IDLE_NETLIST=$(LP_NETLIST) IDLE_OUT=lp
	$(MAKE) --no-print-directory idle-power IDLE_NETLIST=$(LP_NETLIST) IDLE_LAYOUT=$(LP_ROUTE_DIR)/beamish_tph.odb \
		IDLE_SPEF=$(LP_ROUTE_DIR)/beamish_tph.spef IDLE_OUT=lp
	@$(call idle_power_within,$(BUILD)/idle/lp,$(LP_IDLE_POWER_MAX))
	$(MAKE) --no-print-directory lp-idle-negative

lp-idle-negative: lp-gate-open
	$(MAKE) --no-print-directory idle-check-negative
	@$(MAKE) --no-print-directory idle-power IDLE_OUT=meco IDLE_WORKLOAD_TABLE= > $(BUILD)/idle/meco_power.log 2>&1 \
		|| { echo "idle power of revision 1.2 did not run"; tail -5 $(BUILD)/idle/meco_power.log; exit 1; }
	@if ( $(call idle_power_within,$(BUILD)/idle/meco,$(LP_IDLE_POWER_MAX)) ) > $(BUILD)/idle/meco_limit.log 2>&1; then \
		echo "MISSED: revision 1.2's layout passed the idle power limit"; exit 1; \
	else echo "caught: revision 1.2's layout, $$(sed 's/^idle power: //' $(BUILD)/idle/meco_limit.log)"; fi
	@$(MAKE) --no-print-directory lp-idle-gate-open-negative

lp-idle-gate-open-negative: lp-gate-open
	@mkdir -p $(BUILD)/idle
	@if $(MAKE) --no-print-directory idle-rtl IDLE_DESIGN=$(LP_GATE_OPEN)/design.json IDLE_OUT=lp_gate_open \
			> $(BUILD)/idle/lp_gate_open.log 2>&1; then \
		echo "MISSED: the RTL with its read gates held open passed the idle run"; exit 1; \
	elif grep -q "^IDLE FAIL: 10 of 24 macro clock pins toggled" $(BUILD)/idle/lp_gate_open.log; then \
		echo "caught: read gates held open, $$(grep -m1 '^IDLE FAIL' $(BUILD)/idle/lp_gate_open.log | sed 's/^IDLE FAIL: //')"; \
	else echo "the held-open copy failed for another reason:"; grep FAIL $(BUILD)/idle/lp_gate_open.log | head -3; exit 1; fi

# Before and after by group: revision 1.2's metal ECO and the part, each at
# sign-off's workload and at idle, once both sign-off runs have written
# their power tables, and the power analysis and grouping against their bad
# inputs
.PHONY: lp-power-table
lp-power-table:
	$(MAKE) --no-print-directory idle-power IDLE_OUT=meco
	$(MAKE) --no-print-directory idle-power-negative IDLE_OUT=meco
	$(MAKE) --no-print-directory idle-power IDLE_OUT=lp IDLE_NETLIST=$(LP_NETLIST) \
		IDLE_LAYOUT=$(LP_ROUTE_DIR)/beamish_tph.odb IDLE_SPEF=$(LP_ROUTE_DIR)/beamish_tph.spef \
		IDLE_WORKLOAD_TABLE=$(BUILD)/signoff/beamish_tph_lp/power/instances.tsv \
		IDLE_WORKLOAD_ACTIVITY=$(BUILD)/signoff/beamish_tph_lp/activity/activity.tcl

# Ports of the part against revision 1.2, cycle by cycle, in the workload run
# of the locked bench. A field that a valid qualifies counts only while that
# valid is high. The dumps are large, so they are removed once compared.
LP_PORTS_DIR = $(LP_DIR)/ports

# $(call port_dump,FOLDER,SOURCE TREE)
define port_dump
	@rm -rf $(1) && mkdir -p $(1)
	@cd $(1) && $(SIMULATE_VERILATOR) --binary --timing --trace -j $(TB_THREADS) -Wno-fatal --top-module tb_beamish_tph \
		-Mdir obj -o Vtb $(abspath $(TB_CELLS)) $(2)/rtl/*.v $(CURDIR)/macros/*.v $(2)/tb/tph_ref_model.sv \
		$(2)/tb/tb_beamish_tph.sv $(CURDIR)/checks/port_dump.sv > build.log 2>&1 || { tail -5 build.log; exit 1; }
	@cd $(1) && ./obj/Vtb +test=workload +period_ns=1.0 > run.log 2>&1; \
		test -s ports.vcd || { echo "port-compare: FAIL no dump in $(1)"; exit 1; }
endef

.PHONY: lp-port-compare lp-port-compare-negative
lp-port-compare: rev1_2 lp $(TB_CELLS)
	$(call port_dump,$(LP_PORTS_DIR)/rev1_2,$(abspath $(REV12_DIR)))
	$(call port_dump,$(LP_PORTS_DIR)/lp,$(abspath $(LP_SRC)))
	python3 checks/port_compare.py $(LP_PORTS_DIR)/rev1_2/ports.vcd $(LP_PORTS_DIR)/lp/ports.vcd \
		| tee $(LP_PORTS_DIR)/compare.txt; status=$${PIPESTATUS[0]}; \
	rm -f $(LP_PORTS_DIR)/lp/ports.vcd; exit $$status

# The data port registers clocked a cycle early must fail where they count
lp-port-compare-negative: lp-port-compare
	@rm -rf $(LP_PORTS_DIR)/early && mkdir -p $(LP_PORTS_DIR)/early
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_PORTS_DIR)/early/
	@patch --quiet --batch -p1 -d $(LP_PORTS_DIR)/early < tests/faults/lp_send_gate_early.patch
	$(call port_dump,$(LP_PORTS_DIR)/early/run,$(abspath $(LP_PORTS_DIR))/early)
	@if python3 checks/port_compare.py $(LP_PORTS_DIR)/rev1_2/ports.vcd $(LP_PORTS_DIR)/early/run/ports.vcd \
			> $(LP_PORTS_DIR)/early/compare.txt 2>&1; then \
		echo "MISSED: data port registers clocked a cycle early passed the port comparison"; exit 1; \
	elif grep -q "^port-compare: FAIL mesh_dat_data differs" $(LP_PORTS_DIR)/early/compare.txt; then \
		echo "caught: $$(grep -m1 '^port-compare: FAIL mesh_dat_data' $(LP_PORTS_DIR)/early/compare.txt | sed 's/^port-compare: FAIL //')"; \
	else echo "the early copy failed for another reason:"; tail -3 $(LP_PORTS_DIR)/early/compare.txt; exit 1; fi
	@rm -f $(LP_PORTS_DIR)/rev1_2/ports.vcd $(LP_PORTS_DIR)/early/run/ports.vcd
