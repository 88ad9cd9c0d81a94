# Revision 1.2 in metal
# The change list eco/stash_disable.eco on the kit-update ECO's routed
# layout: pins moved onto spare cells, the changed nets routed with every
# other net held, then the same checks, extracted timing and views as the
# other layouts.
MECO_DIR ?= $(BUILD)/meco/route
MECO_START ?= $(ECO_DIR)/beamish_tph.odb
MECO_CHANGES ?= eco/stash_disable.eco
MECO_LAYERS ?= M2-M4
MECO_KIT = $(abspath $(KIT_HOME))/platforms/asap7
MECO_ENV = OUT=$(MECO_DIR) START=$(MECO_START) CHANGES=$(MECO_CHANGES) CHAINS=$(PLACE_DIR)/scan_chains.txt \
	SDC=$(PLACE_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(ROUTE_THREADS) FLOW_HOME=$(abspath $(KIT_HOME)) \
	MECO_LAYERS=$(MECO_LAYERS)
MECO_SCRIPTS := flow/meco.tcl flow/meco_wires.py flow/meco_route.tcl flow/checks.tcl tools/tools.mk

.PHONY: meco meco-gds
meco: $(MECO_DIR)/beamish_tph.odb $(MECO_DIR)/beamish_tph.png
meco-gds: $(MECO_DIR)/beamish_tph.gds

# Stamps follow content, as for the other stages
$(MECO_DIR)/meco_route.sha256: $(MECO_START) $(MECO_CHANGES) $(MECO_SCRIPTS) $(KIT_STAMP) FORCE
	@mkdir -p $(@D)/logs
	@{ sha256sum $(MECO_START) $(MECO_CHANGES) $(MECO_SCRIPTS) $(KIT_STAMP) $(PLACE_DIR)/scan_chains.txt; \
		echo "layers $(MECO_LAYERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Edit, hold, route and splice
$(MECO_DIR)/beamish_tph.def: $(MECO_DIR)/meco_route.sha256
	@echo "layout: meco_route"
	@start=$$(date +%s); \
	$(MECO_ENV) $(PLACE_ROUTE) flow/meco.tcl > $(MECO_DIR)/logs/meco_edit.log 2>&1 \
		|| { grep -h "FLOW-FAIL\|ERROR" $(MECO_DIR)/logs/meco_edit.log || tail -5 $(MECO_DIR)/logs/meco_edit.log; exit 1; }; \
	grep -h "^meco:" $(MECO_DIR)/logs/meco_edit.log; \
	python3 flow/meco_wires.py hold --def $(MECO_DIR)/meco_edit.def --nets $(MECO_DIR)/meco_nets.txt \
		--lef $(MECO_KIT)/lef/asap7_tech_1x_201209.lef --out $(MECO_DIR)/meco_held.def || exit 1; \
	$(MECO_ENV) $(PLACE_ROUTE) flow/meco_route.tcl > $(MECO_DIR)/logs/meco_route.log 2>&1 \
		|| { grep -h "FLOW-FAIL\|ERROR" $(MECO_DIR)/logs/meco_route.log || tail -5 $(MECO_DIR)/logs/meco_route.log; exit 1; }; \
	grep -h "^meco:" $(MECO_DIR)/logs/meco_route.log; \
	python3 flow/meco_wires.py splice --def $(MECO_DIR)/meco_edit.def --routed $(MECO_DIR)/meco_routed.def \
		--nets $(MECO_DIR)/meco_nets.txt --out $@ || { rm -f $@; exit 1; }; \
	echo "meco_route $$(( $$(date +%s) - start ))" > $(MECO_DIR)/logs/meco_route.seconds

$(MECO_DIR)/scan_chains.txt: $(MECO_DIR)/beamish_tph.def

# Database, checks, extracted timing and views
$(MECO_DIR)/meco_finish.sha256: $(MECO_DIR)/beamish_tph.def flow/meco_finish.tcl $(ROUTE_SCRIPTS) flow/extracted.tcl FORCE
	@{ sha256sum $(MECO_DIR)/beamish_tph.def flow/meco_finish.tcl $(ROUTE_SCRIPTS) flow/extracted.tcl \
		$(PLACE_SDC) $(SHIFT_SDC) $(MECO_CHANGES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO_DIR)/beamish_tph.odb: $(MECO_DIR)/meco_finish.sha256
	@echo "layout: meco_finish"
	@start=$$(date +%s); \
	$(MECO_ENV) $(PLACE_ROUTE) flow/meco_finish.tcl > $(MECO_DIR)/logs/meco_finish.log 2>&1 \
		|| { grep -h "FLOW-FAIL\|ERROR" $(MECO_DIR)/logs/meco_finish.log || tail -5 $(MECO_DIR)/logs/meco_finish.log; exit 1; }; \
	echo "meco_finish $$(( $$(date +%s) - start ))" > $(MECO_DIR)/logs/meco_finish.seconds
	@grep -h "^meco:" $(MECO_DIR)/logs/meco_finish.log

$(MECO_DIR)/beamish_tph.v $(MECO_DIR)/beamish_tph.sdc $(MECO_DIR)/beamish_tph_shift.sdc $(MECO_DIR)/beamish_tph.spef: $(MECO_DIR)/beamish_tph.odb

$(eval $(call routed_views,$(MECO_DIR),$(MECO_KIT)))

# Hand-off views of revision 1.2
# The same set as release 1.1's, from the metal change's layout, with the
# used spares marked in the spare map. The abstract must equal 1.1's.
MECO_HANDOFF_DIR ?= $(BUILD)/meco/handoff
MECO_HANDOFF_VARS = HANDOFF_FROM=$(MECO_DIR) HANDOFF_DIR=$(MECO_HANDOFF_DIR) HANDOFF_CHANGES=$(MECO_CHANGES)

.PHONY: meco-handoff meco-handoff-check meco-handoff-check-negative
meco-handoff: $(MECO_DIR)/beamish_tph.odb $(MECO_DIR)/beamish_tph.gds
	@$(MAKE) --no-print-directory handoff $(MECO_HANDOFF_VARS)

meco-handoff-check: meco-handoff
	@$(MAKE) --no-print-directory handoff-check $(MECO_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff
	python3 checks/lef_same.py $(HANDOFF_DIR)/beamish_tph.lef $(MECO_HANDOFF_DIR)/beamish_tph.lef

# The abstract check must fail on a supply strap moved by 10 nm
meco-handoff-check-negative: meco-handoff
	@$(MAKE) --no-print-directory handoff-check-negative $(MECO_HANDOFF_VARS)
	@sed '0,/RECT  \([0-9.]*\)0 /s//RECT  \11 /' $(MECO_HANDOFF_DIR)/beamish_tph.lef > $(MECO_HANDOFF_DIR)/work/moved.lef
	@if cmp -s $(MECO_HANDOFF_DIR)/beamish_tph.lef $(MECO_HANDOFF_DIR)/work/moved.lef; then \
		echo "meco-handoff: nothing to spoil in the abstract"; exit 1; fi
	@if python3 checks/lef_same.py $(HANDOFF_DIR)/beamish_tph.lef $(MECO_HANDOFF_DIR)/work/moved.lef; then \
		echo "MISSED: a moved rectangle passed the abstract comparison"; exit 1; \
	else echo "caught: a moved rectangle in the abstract"; fi

# The chain check must fail when the new flop and the flop after it trade
# places in the chain description
.PHONY: meco-chains-negative
meco-chains-negative: $(MECO_DIR)/beamish_tph.def $(MECO_DIR)/scan_chains.txt
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
		index = next(i for i, line in enumerate(lines) if line.split()[3:4] and line.split()[3].startswith("spare_")); \
		a, b = lines[index].split(), lines[index + 1].split(); \
		lines[index], lines[index + 1] = " ".join(a[:3] + b[3:]), " ".join(b[:3] + a[3:]); \
		open(sys.argv[2], "w").write("\n".join(lines) + "\n")' $(MECO_DIR)/scan_chains.txt $(MECO_DIR)/scan_chains_swapped.txt
	@if python3 checks/floorplan_check.py --routed --def $(MECO_DIR)/beamish_tph.def \
			--chains $(MECO_DIR)/scan_chains_swapped.txt > $(MECO_DIR)/logs/chains_swapped.log 2>&1; then \
		echo "MISSED: the chain check passed with the new flop out of place"; exit 1; \
	else echo "caught: $$(grep -m1 '^FAIL chains wired' $(MECO_DIR)/logs/chains_swapped.log)"; fi
