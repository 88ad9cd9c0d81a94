# Idle run on RTL and netlists, and the power of a layout when idle

IDLE_OUT ?= meco
IDLE_DIR = $(BUILD)/idle/$(IDLE_OUT)
IDLE_DESIGN ?= eco/design_1_2.json
IDLE_NETLIST ?= $(BUILD)/meco/route/beamish_tph.v
IDLE_LAYOUT ?= $(BUILD)/meco/route/beamish_tph.odb
IDLE_SPEF ?= $(BUILD)/meco/route/beamish_tph.spef
IDLE_SDC ?= constraints/func.sdc
IDLE_CYCLES ?= 5000
IDLE_THREADS ?= 4
IDLE_TIMEOUT ?= 900
IDLE_KIT = $(abspath $(KIT_HOME))/platforms/asap7
IDLE_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
IDLE_LEFS = $(wildcard $(IDLE_KIT)/lef/*.lef)
IDLE_CELLS = $(BUILD)/idle/cells
IDLE_MACRO_MODELS = $(CURDIR)/macros/fakeram7_256x32.v $(CURDIR)/macros/fakeregfile_128x64.v
IDLE_BENCH = $(CURDIR)/checks/idle_tb.sv

# Sign-off's table of the metal ECO, by group on its own and beside the idle
# table of the same layout; for another layout the idle table is shown alone
# unless IDLE_WORKLOAD_TABLE and IDLE_WORKLOAD_ACTIVITY name its own
POWER_TABLE ?= $(BUILD)/signoff/beamish_tph-meco/power/instances.tsv
POWER_ACTIVITY ?= $(BUILD)/signoff/beamish_tph-meco/activity/activity.tcl
POWER_NETLIST ?= $(BUILD)/meco/route/beamish_tph.v
IDLE_WORKLOAD_TABLE ?= $(if $(filter $(BUILD)/meco/route/beamish_tph.odb,$(IDLE_LAYOUT)),$(POWER_TABLE))
IDLE_WORKLOAD_ACTIVITY ?= $(POWER_ACTIVITY)
POWER_GROUPS = python3 checks/power_groups.py --lef $(IDLE_LEFS) --macro-lib $(IDLE_MACRO_LIBS)

.PHONY: idle-rtl idle-netlist idle-netlist-run idle-power power-breakdown idle-check-negative idle-power-negative

$(IDLE_CELLS)/cells.f: checks/cell_models.sh
	bash checks/cell_models.sh $(IDLE_CELLS)

# Simulation of one run folder: $(call idle_simulate,FOLDER,OPTIONS)
# A run that ends without its window line and a verdict has not run, and
# fails whatever its exit.
define idle_simulate
	cd $(1) && timeout $(IDLE_TIMEOUT) $(SIMULATE) -f run.f --top idle_tb --seed 1 --threads $(IDLE_THREADS) \
		+cycles=$(IDLE_CYCLES) $(2) > run.log 2>&1; status=$$?; \
	grep -h "^IDLE " run.log; \
	if ! grep -q "^IDLE window " run.log || ! grep -q "^IDLE \(PASS\|FAIL\)" run.log; then \
		echo "IDLE FAIL: the run ended without a verdict (exit $$status), see $(1)/run.log"; tail -5 run.log; exit 1; \
	fi; \
	echo $$status > status
endef

define idle_verdict
	@if [ "$$(cat $(1)/status)" = 0 ] && grep -q "^IDLE PASS" $(1)/run.log && ! grep -q "^IDLE FAIL" $(1)/run.log; then \
		echo "idle: PASS $(2)"; \
	else \
		echo "idle: FAIL $(2)"; exit 1; \
	fi
endef

# RTL run
idle-rtl: $(TB_CELLS)
	@mkdir -p $(IDLE_DIR)/rtl
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(IDLE_DESIGN) \
		> $(IDLE_DIR)/rtl/files.txt || { echo "IDLE FAIL: no file list in $(IDLE_DESIGN)"; exit 1; }
	@for file in $$(cat $(IDLE_DIR)/rtl/files.txt); do \
		[ -f "$$file" ] || { echo "IDLE FAIL: $$file of $(IDLE_DESIGN) is missing"; exit 1; }; done
	@{ sed 's|^\([^/]\)|$(CURDIR)/\1|' $(IDLE_DIR)/rtl/files.txt; \
		printf '%s\n' $(abspath $(TB_CELLS)) $(IDLE_MACRO_MODELS) $(IDLE_BENCH); } > $(IDLE_DIR)/rtl/run.f
	@$(call idle_simulate,$(IDLE_DIR)/rtl,)
	$(call idle_verdict,$(IDLE_DIR)/rtl,$(IDLE_DESIGN))

# Netlist run, with the window's dump for the power analysis
idle-netlist-run: $(IDLE_CELLS)/cells.f
	@[ -f "$(IDLE_NETLIST)" ] || { echo "IDLE FAIL: netlist $(IDLE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(IDLE_DIR)/netlist
	@rm -f $(IDLE_DIR)/netlist/idle.vcd $(IDLE_DIR)/netlist/window.txt $(IDLE_DIR)/netlist/status
	@{ sed 's|^|$(CURDIR)/|' $(IDLE_CELLS)/cells.f; \
		printf '%s\n' $(IDLE_MACRO_MODELS) $(abspath $(IDLE_NETLIST)) $(IDLE_BENCH); } > $(IDLE_DIR)/netlist/run.f
	@$(call idle_simulate,$(IDLE_DIR)/netlist,-nospecify +vcd=idle.vcd)
	@[ -s $(IDLE_DIR)/netlist/idle.vcd ] || { echo "IDLE FAIL: no dump written"; exit 1; }
	@sed -n 's/^IDLE window \([0-9.]*\) \([0-9.]*\) ns$$/\1 \2/p' $(IDLE_DIR)/netlist/run.log > $(IDLE_DIR)/netlist/window.txt

idle-netlist: idle-netlist-run
	$(call idle_verdict,$(IDLE_DIR)/netlist,$(IDLE_NETLIST))

# Power at TT from the dump, and by group
# The verdict of the run is not needed here, so a layout that fails the
# check still gets its idle power.
IDLE_POWER_ENV = LAYOUT=$(abspath $(IDLE_LAYOUT)) SPEF=$(abspath $(IDLE_SPEF)) SDC=$(abspath $(IDLE_SDC)) \
	VCD=$(abspath $(IDLE_DIR))/netlist/idle.vcd SCOPE=idle_tb/dut KIT=$(IDLE_KIT) MACRO_LIBS="$(IDLE_MACRO_LIBS)" \
	THREADS=$(IDLE_THREADS)

idle-power: idle-netlist-run
	@for file in $(IDLE_LAYOUT) $(IDLE_SPEF); do \
		[ -f "$$file" ] || { echo "IDLE-POWER-FAIL: $$file is missing"; exit 1; }; done
	@mkdir -p $(IDLE_DIR)/power
	@start=$$(date +%s); \
	$(IDLE_POWER_ENV) WINDOW="$$(cat $(IDLE_DIR)/netlist/window.txt)" OUT=$(abspath $(IDLE_DIR))/power \
		timeout $(IDLE_TIMEOUT) $(PLACE_ROUTE) checks/idle_power.tcl > $(IDLE_DIR)/power/power.log 2>&1; status=$$?; \
	grep -h "^idle-power\|IDLE-POWER-FAIL" $(IDLE_DIR)/power/power.log; \
	echo "idle-power: $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q "^idle-power: done" $(IDLE_DIR)/power/power.log
	@$(POWER_GROUPS) --netlist $(IDLE_NETLIST) \
		$(if $(IDLE_WORKLOAD_TABLE),--run workload $(IDLE_WORKLOAD_TABLE) $(IDLE_WORKLOAD_ACTIVITY)) \
		--run idle $(IDLE_DIR)/power/instances.tsv $(IDLE_DIR)/power/macro_pins.tsv --out $(IDLE_DIR)/power/groups.md

# Sign-off's table by group
power-breakdown:
	@mkdir -p $(IDLE_DIR)
	@$(POWER_GROUPS) --netlist $(POWER_NETLIST) --run workload $(POWER_TABLE) $(POWER_ACTIVITY) \
		--out $(IDLE_DIR)/breakdown.md

# Revision 1.2 clocks every macro on every cycle, so its RTL and its layout
# must fail with all 24 pins toggling, and a netlist with one register file
# taken out must fail on the pin count
IDLE_NEGATIVE_DESIGN ?= eco/design_1_2.json
IDLE_NEGATIVE_NETLIST ?= $(BUILD)/meco/route/beamish_tph.v
IDLE_NEGATIVE_OUT = $(IDLE_OUT)/negative

idle-check-negative: rev1_2
	@mkdir -p $(BUILD)/idle/$(IDLE_NEGATIVE_OUT)
	@for run in rtl netlist; do \
		log=$(BUILD)/idle/$(IDLE_NEGATIVE_OUT)/$$run.log; \
		if $(MAKE) --no-print-directory idle-$$run IDLE_OUT=$(IDLE_NEGATIVE_OUT) IDLE_DESIGN=$(IDLE_NEGATIVE_DESIGN) \
				IDLE_NETLIST=$(IDLE_NEGATIVE_NETLIST) > $$log 2>&1; then \
			echo "MISSED: revision 1.2's $$run passed the idle check"; exit 1; \
		elif grep -q "^IDLE FAIL: 24 of 24 macro clock pins toggled in $(IDLE_CYCLES) cycles" $$log; then \
			echo "caught: revision 1.2's $$run: $$(grep -m1 '^IDLE FAIL' $$log | sed 's/^IDLE FAIL: //')"; \
		else \
			echo "revision 1.2's $$run failed for another reason:"; grep "FAIL" $$log | head -5; exit 1; \
		fi; \
	done
	@awk '/^ fakeregfile_128x64 \\u_back_end\.u_tracker\.u_request_rf\.u_macro /{skip=1} !skip{print} skip && /\);$$/{skip=0}' \
		$(IDLE_NEGATIVE_NETLIST) > $(BUILD)/idle/$(IDLE_NEGATIVE_OUT)/one_macro_less.v
	@[ $$(grep -c "^ fakeregfile_128x64 " $(BUILD)/idle/$(IDLE_NEGATIVE_OUT)/one_macro_less.v) = 9 ] \
		|| { echo "idle-check-negative: the register file was not taken out"; exit 1; }
	@log=$(BUILD)/idle/$(IDLE_NEGATIVE_OUT)/one_macro_less.log; \
	if $(MAKE) --no-print-directory idle-netlist IDLE_OUT=$(IDLE_NEGATIVE_OUT)/one_macro_less \
			IDLE_NETLIST=$(BUILD)/idle/$(IDLE_NEGATIVE_OUT)/one_macro_less.v > $$log 2>&1; then \
		echo "MISSED: a netlist with 22 macro clock pins passed the idle check"; exit 1; \
	elif grep -q "^IDLE FAIL: found 22 macro clock pins, expected 24" $$log; then \
		echo "caught: one register file taken out: $$(grep -m1 '^IDLE FAIL' $$log | sed 's/^IDLE FAIL: //')"; \
	else \
		echo "the netlist with one register file less failed for another reason:"; grep "FAIL" $$log | head -5; exit 1; \
	fi

# The power analysis with the dump read one level too high, where it names
# nothing in the layout, must fail on its annotation, and the grouping on spoiled tables and activities
idle-power-negative: idle-netlist-run
	@mkdir -p $(IDLE_DIR)/power_negative
	@if $(IDLE_POWER_ENV) SCOPE=idle_tb WINDOW="$$(cat $(IDLE_DIR)/netlist/window.txt)" \
			OUT=$(abspath $(IDLE_DIR))/power_negative timeout $(IDLE_TIMEOUT) $(PLACE_ROUTE) checks/idle_power.tcl \
			> $(IDLE_DIR)/power_negative/power.log 2>&1; then \
		echo "MISSED: the power analysis passed with a scope that names nothing"; exit 1; \
	elif grep -q "^IDLE-POWER-FAIL: only .* of the pins annotated" $(IDLE_DIR)/power_negative/power.log; then \
		echo "caught: $$(grep -m1 '^IDLE-POWER-FAIL' $(IDLE_DIR)/power_negative/power.log | sed 's/^IDLE-POWER-FAIL: //')"; \
	else \
		echo "the power analysis failed for another reason:"; tail -5 $(IDLE_DIR)/power_negative/power.log; exit 1; \
	fi
	@python3 tests/idle_bad_inputs.py --netlist $(POWER_NETLIST) --lef $(IDLE_LEFS) --macro-lib $(IDLE_MACRO_LIBS) \
		--table $(POWER_TABLE) --activity $(POWER_ACTIVITY) --work $(IDLE_DIR)/bad_inputs
