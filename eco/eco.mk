# Kit update: the kit copy, its checks and the early look at the base layout

KIT_HOME ?= $(BUILD)/kit
KIT_SOURCE = $(FLOW_HOME)/platforms/asap7
KIT_THREADS ?= 4
KIT_CHECK_DIR ?= $(BUILD)/kit_check
ECO_BASE ?= $(BUILD)/route
EARLY_DIR ?= $(BUILD)/eco_early
WITHDRAWN_NETLIST ?= $(BUILD)/eco/route/beamish_tph.v

.PHONY: kit kit-check kit-check-negative withdrawn-check withdrawn-check-negative eco-early

# Kit copy
kit: $(KIT_HOME)/kit.stamp

$(KIT_HOME)/kit.stamp: eco/kit_update.py $(KIT_SOURCE)/setRC.tcl $(KIT_SOURCE)/rcx_patterns.rules
	python3 eco/kit_update.py --platform $(KIT_SOURCE) --out $(KIT_HOME) --jobs $(KIT_THREADS)
	cd $(KIT_HOME) && find . -type f ! -name kit.stamp | sort | xargs sha256sum > kit.stamp

# Stages that name the list of withdrawn cells get the kit built
$(KIT_HOME)/withdrawn.txt: $(KIT_HOME)/kit.stamp ;

# Kit check
KIT_CHECK = python3 checks/kit_check.py --installed $(KIT_SOURCE) --withdrawn $(KIT_HOME)/withdrawn.txt --jobs $(KIT_THREADS)

kit-check: kit
	$(KIT_CHECK) --copy $(KIT_HOME)/platforms/asap7

# The installed kit in place of the copy must fail on its cells, its cell
# LEFs and its capacitance
kit-check-negative: kit
	@mkdir -p $(KIT_CHECK_DIR)
	@if $(KIT_CHECK) --copy $(KIT_SOURCE) > $(KIT_CHECK_DIR)/installed.log 2>&1; then \
		echo "MISSED: the kit check passed the installed kit"; exit 1; \
	elif grep -q "^kit_check: FAIL withdrawn cell(s) left in" $(KIT_CHECK_DIR)/installed.log \
			&& grep -q "^kit_check: FAIL withdrawn MACRO(s) left in lef/" $(KIT_CHECK_DIR)/installed.log \
			&& grep -q "^kit_check: FAIL .*capacitance not scaled by" $(KIT_CHECK_DIR)/installed.log; then \
		echo "caught: $$(grep -m1 'withdrawn cell(s) left in' $(KIT_CHECK_DIR)/installed.log | cut -c 1-110) ..."; \
		echo "caught: $$(grep -m1 'withdrawn MACRO(s) left in lef/' $(KIT_CHECK_DIR)/installed.log | cut -c 1-110) ..."; \
		echo "caught: $$(grep -m1 'capacitance not scaled by' $(KIT_CHECK_DIR)/installed.log)"; \
	else \
		echo "the kit check failed for another reason:"; tail -5 $(KIT_CHECK_DIR)/installed.log; exit 1; \
	fi

# Withdrawn cells in a netlist
# The netlists are named, not made: no target here may start a layout stage.
withdrawn-check: kit
	python3 checks/withdrawn_cells.py $(WITHDRAWN_NETLIST) --kit $(KIT_HOME)

# The base netlist holds withdrawn XOR, XNOR and adder cells and must fail
withdrawn-check-negative: kit
	@mkdir -p $(KIT_CHECK_DIR)
	@if python3 checks/withdrawn_cells.py $(ECO_BASE)/beamish_tph.v --kit $(KIT_HOME) > $(KIT_CHECK_DIR)/withdrawn_base.log 2>&1; then \
		echo "MISSED: the withdrawn-cell check passed $(ECO_BASE)/beamish_tph.v"; exit 1; \
	elif grep -q "^withdrawn_cells: FAIL [1-9][0-9]* withdrawn" $(KIT_CHECK_DIR)/withdrawn_base.log; then \
		grep "^withdrawn_cells: withdrawn \|^withdrawn_cells: by kind" $(KIT_CHECK_DIR)/withdrawn_base.log; \
		echo "caught: $$(grep '^withdrawn_cells: FAIL' $(KIT_CHECK_DIR)/withdrawn_base.log)"; \
	else \
		echo "the withdrawn-cell check failed for another reason:"; tail -5 $(KIT_CHECK_DIR)/withdrawn_base.log; exit 1; \
	fi

# Early look
# The routed base layout is timed on extracted wires twice, with the
# installed kit and with the copy, and its withdrawn cells are counted. The
# base database is only read.
EARLY_ENV = LAYOUT=$(ECO_BASE)/beamish_tph.odb SDC=$(PLACE_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(KIT_THREADS)

# $(call early_run,NAME,ENVIRONMENT)
define early_run
	@mkdir -p $(EARLY_DIR)/$(1)
	@start=$$(date +%s); \
	$(2) OUT=$(EARLY_DIR)/$(1) $(EARLY_ENV) $(PLACE_ROUTE) flow/eco_early.tcl > $(EARLY_DIR)/$(1)/eco_early.log 2>&1 \
		&& grep -q "^eco_early: pins over the fanout limit" $(EARLY_DIR)/$(1)/eco_early.log \
		|| { grep -h "FLOW-FAIL\|ERROR\|^Error" $(EARLY_DIR)/$(1)/eco_early.log || tail -5 $(EARLY_DIR)/$(1)/eco_early.log; exit 1; }; \
	echo "eco-early: $(1) kit timed in $$(( $$(date +%s) - start )) s"
	@awk '/^\*D_NET/ { capacitance += $$3 } /^\*RES/ { wires = 1; next } /^\*/ { wires = 0 } \
		wires && NF == 4 { resistance += $$4 } \
		END { printf "net capacitance in the SPEF: %.2f pF\nnet resistance in the SPEF: %.1f kohm\n", capacitance, resistance / 1000 }' \
		$(EARLY_DIR)/$(1)/eco_early.spef >> $(EARLY_DIR)/$(1)/eco_early_summary.txt
endef

eco-early: kit
	@for file in $(ECO_BASE)/beamish_tph.odb $(ECO_BASE)/beamish_tph.v; do \
		test -f $$file || { echo "eco-early: no $$file"; exit 1; }; \
	done
	$(call early_run,installed,)
	$(call early_run,updated,FLOW_HOME=$(abspath $(KIT_HOME)) WITHDRAWN_VIEWS=$(abspath $(KIT_HOME))/withdrawn_views)
	@python3 checks/withdrawn_cells.py $(ECO_BASE)/beamish_tph.v --kit $(KIT_HOME) > $(EARLY_DIR)/withdrawn_cells.txt 2>&1; \
	grep -q "^withdrawn_cells: \(PASS\|FAIL\) " $(EARLY_DIR)/withdrawn_cells.txt || { tail -5 $(EARLY_DIR)/withdrawn_cells.txt; exit 1; }
	@printf '%-48s %s\n' "installed kit" "updated kit"
	@paste $(EARLY_DIR)/installed/eco_early_summary.txt $(EARLY_DIR)/updated/eco_early_summary.txt \
		| awk -F '\t' '{ printf "%-48s %s\n", $$1, $$2 }'
	@grep "^withdrawn_cells: withdrawn \|^withdrawn_cells: by kind" $(EARLY_DIR)/withdrawn_cells.txt
