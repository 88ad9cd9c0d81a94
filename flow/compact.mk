# The compact 1.0 GHz part, beamish_tph_compact
# Its own synthesized netlist (eco/compact.mk) laid out in folders of its
# own, in an outline that flow/compact_outline.py computes from the
# power-recovered part's placement. flow/settings_compact.tcl holds the
# settings that differ from that part's.

COMPACT_DIR = $(BUILD)/compact
COMPACT_PLACE_DIR = $(COMPACT_DIR)/place
COMPACT_ROUTE_DIR = $(COMPACT_DIR)/route
COMPACT_OUTLINE = $(COMPACT_DIR)/outline.tcl
COMPACT_LIMITS = signoff/beamish_tph_compact.limits.toml
COMPACT_THREADS ?= $(THREADS)
COMPACT_SETTINGS ?= flow/settings_lp.tcl flow/settings_compact.tcl

COMPACT_LAYOUT = $(MAKE) --no-print-directory SYN_GIVEN=1 SYN_DIR=$(COMPACT_SYN_DIR) \
	PLACE_DIR=$(COMPACT_PLACE_DIR) ROUTE_DIR=$(COMPACT_ROUTE_DIR) FINISH_FROM=5_repair \
	PLACE_OUTLINE=$(COMPACT_OUTLINE) SPARE_PLAN=flow/spare_plan_compact.txt FLOW_HOME=$(abspath $(KIT_HOME)) \
	FLOW_SETTINGS="$(COMPACT_SETTINGS)" \
	PLACE_THREADS=$(COMPACT_THREADS) ROUTE_THREADS=$(COMPACT_THREADS)

# Outline
# Rewritten only when its content changes, so that the floorplan stage's stamp
# holds
.PHONY: compact-outline compact-place compact-cts compact-route compact-gds
compact-outline: lp-place $(COMPACT_SYN_DIR)/beamish_tph.v
	@mkdir -p $(COMPACT_DIR)
	@python3 flow/compact_outline.py $(LP_PLACE_DIR)/beamish_tph.def $(COMPACT_OUTLINE).new \
		--limits $(COMPACT_LIMITS) --platform $(abspath $(KIT_HOME))/platforms/asap7
	@if cmp -s $(COMPACT_OUTLINE).new $(COMPACT_OUTLINE); then rm $(COMPACT_OUTLINE).new; \
	else mv $(COMPACT_OUTLINE).new $(COMPACT_OUTLINE); fi

compact-place: compact-outline
	$(COMPACT_LAYOUT) place

compact-cts: compact-outline
	$(COMPACT_LAYOUT) cts

compact-route: compact-outline
	$(COMPACT_LAYOUT) route

compact-gds: compact-outline
	$(COMPACT_LAYOUT) route gds

# Own checks on the compact part
# The power-recovered part's checks on this part's files, with the floorplan
# check at 65%, the macros compared with release 1.1's by row and offset, and
# the abstract compared with release 1.1's by pin names, edges and order.
COMPACT_DEF = $(COMPACT_ROUTE_DIR)/beamish_tph.def
COMPACT_NETLIST = $(COMPACT_ROUTE_DIR)/beamish_tph.v
COMPACT_CHAINS = $(COMPACT_PLACE_DIR)/scan_chains.txt
COMPACT_HANDOFF_DIR = $(COMPACT_DIR)/handoff
COMPACT_HANDOFF_VARS = HANDOFF_FROM=$(COMPACT_ROUTE_DIR) HANDOFF_DIR=$(COMPACT_HANDOFF_DIR)
COMPACT_FLOORPLAN = FLOORPLAN_OPTIONS="--utilization 65 --utilization-below 3 --utilization-above 3"
COMPACT_IDLE_POWER_MAX ?= 15

.PHONY: compact-own-checks compact-equiv compact-handoff compact-handoff-check compact-handoff-check-negative \
	compact-idle compact-region-map
compact-own-checks: compact-gds kit
	$(MAKE) --no-print-directory withdrawn-check WITHDRAWN_NETLIST=$(COMPACT_NETLIST)
	$(MAKE) --no-print-directory compact-equiv
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_DIR=$(COMPACT_DIR)/xcheck XCHECK_NETLIST=$(COMPACT_NETLIST)
	$(COMPACT_LAYOUT) scan-shift scan-shift-negative SCAN_NETLIST=$(COMPACT_NETLIST) SCAN_CHAINS=$(COMPACT_CHAINS) \
		SCAN_DIR=$(COMPACT_DIR)/scan_shift
	$(COMPACT_LAYOUT) clock-check clock-check-negative CLOCK_CHECK_LAYOUT=$(COMPACT_ROUTE_DIR)/beamish_tph.odb \
		CLOCK_CHECK_DIR=$(COMPACT_DIR)/clock_check CLOCK_CHECK_FLOW_HOME=$(abspath $(KIT_HOME))
	$(COMPACT_LAYOUT) slvt-check slvt-check-negative SLVT_DEF=$(COMPACT_DEF)
	python3 checks/floorplan_check.py --routed --def $(COMPACT_DEF) --chains $(COMPACT_CHAINS) \
		--utilization 65 --utilization-below 3 --utilization-above 3
	$(COMPACT_LAYOUT) floorplan-check floorplan-check-negative $(COMPACT_FLOORPLAN) \
		FLOORPLAN_BAD_OPTIONS="--sparse-def $(LP_PLACE_DIR)/beamish_tph.def --sparse-chains $(LP_CHAINS)"
	$(MAKE) --no-print-directory macro-check macro-check-negative MACRO_DEF=$(COMPACT_DEF) MACRO_BASE=$(ECO_DIR)/beamish_tph.def \
		MACRO_OPTIONS=--arrangement FLOW_HOME=$(abspath $(KIT_HOME))
	$(COMPACT_LAYOUT) spare-check spare-check-negative SPARE_DEF=$(COMPACT_DEF) SPARE_CHAINS=$(COMPACT_CHAINS) \
		SPARE_WORK=$(COMPACT_DIR)/spare_check
	$(MAKE) --no-print-directory compact-handoff-check compact-handoff-check-negative
	$(MAKE) --no-print-directory compact-idle
	$(MAKE) --no-print-directory compact-gate-activity compact-gate-activity-negative
	$(MAKE) --no-print-directory credit-return-probe credit-return-probe-negative
	$(MAKE) --no-print-directory round-robin round-robin-negative

# The routed netlist against the part's synthesized netlist, in functional
# mode
compact-equiv: $(COMPACT_SYN_DIR)/beamish_tph.v
	$(CHECK_NETLISTS) $(COMPACT_SYN_DIR)/beamish_tph.v $(COMPACT_NETLIST) $(COMPACT_DIR)/equiv $(THREADS)

# Hand-off views: the same set as the power-recovered part's, from this
# layout, with an abstract whose pins match release 1.1's by name, edge and
# order along each edge
compact-handoff: compact-gds
	@$(MAKE) --no-print-directory handoff $(COMPACT_HANDOFF_VARS)

compact-handoff-check: compact-handoff
	@$(MAKE) --no-print-directory handoff-check $(COMPACT_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff
	python3 checks/lef_pin_order.py $(HANDOFF_DIR)/beamish_tph.lef $(COMPACT_HANDOFF_DIR)/beamish_tph.lef

compact-handoff-check-negative: compact-handoff
	@$(MAKE) --no-print-directory handoff-check-negative $(COMPACT_HANDOFF_VARS)
	python3 tests/lef_pin_order_bad_inputs.py --reference $(HANDOFF_DIR)/beamish_tph.lef \
		--abstract $(COMPACT_HANDOFF_DIR)/beamish_tph.lef --work $(COMPACT_HANDOFF_DIR)/work/pin_order

# Idle run and idle power on the compact layout and its RTL, against the
# same limit as the power-recovered part's. The bad inputs of both checks
# run in that part's own checks.
.PHONY: compact-idle-rtl
compact-idle-rtl: compact-rtl
	$(MAKE) --no-print-directory idle-rtl IDLE_DESIGN=eco/design_compact.json IDLE_OUT=compact

compact-idle: compact-gds compact-idle-rtl
	$(MAKE) --no-print-directory idle-netlist IDLE_NETLIST=$(COMPACT_NETLIST) IDLE_OUT=compact
	$(MAKE) --no-print-directory idle-power IDLE_NETLIST=$(COMPACT_NETLIST) IDLE_LAYOUT=$(COMPACT_ROUTE_DIR)/beamish_tph.odb \
		IDLE_SPEF=$(COMPACT_ROUTE_DIR)/beamish_tph.spef IDLE_OUT=compact
	@$(call idle_power_within,$(BUILD)/idle/compact,$(COMPACT_IDLE_POWER_MAX))

# Placed cell area and density by region, of the power-recovered part and of
# this part
compact-region-map: compact-place
	python3 checks/region_map.py $(LP_PLACE_DIR)/beamish_tph.def --label "power-recovered part, placed" \
		--platform $(abspath $(KIT_HOME))/platforms/asap7
	python3 checks/region_map.py $(COMPACT_PLACE_DIR)/beamish_tph.def --label "compact part, placed" \
		--platform $(abspath $(KIT_HOME))/platforms/asap7

# Worst setup path into each macro at placement, of the power-recovered part
# and of this part: the lookup and APB slot paths end at the steering banks,
# the allocation paths at the tracker macros
.PHONY: compact-macro-paths
compact-macro-paths: compact-place
	@for part in lp compact; do \
		case $$part in lp) layout=$(LP_PLACE_DIR)/3_place.odb ;; compact) layout=$(COMPACT_PLACE_DIR)/3_place.odb ;; esac; \
		FLOW_HOME=$(abspath $(KIT_HOME)) FLOW_SETTINGS="flow/settings_lp.tcl" THREADS=$(COMPACT_THREADS) \
			LAYOUT=$$layout SDC=constraints/func.sdc REPORT=$(COMPACT_DIR)/macro_paths_$$part.txt \
			$(PLACE_ROUTE) flow/macro_paths.tcl > $(COMPACT_DIR)/macro_paths_$$part.log 2>&1 \
			|| { tail -5 $(COMPACT_DIR)/macro_paths_$$part.log; exit 1; }; \
	done
	@join -j 2 -o 1.2,1.3,2.3 <(sort -k2 $(COMPACT_DIR)/macro_paths_lp.txt) <(sort -k2 $(COMPACT_DIR)/macro_paths_compact.txt) \
		| awk 'BEGIN { printf "%-50s %10s %10s\n", "macro", "lp ps", "compact ps" } { printf "%-50s %10.1f %10.1f\n", $$1, $$2, $$3 }' \
		| tee $(COMPACT_DIR)/macro_paths.txt

# Setup paths at SS from the hazard filter's flops that decide the fresh-line
# priority, on the routed compact layout with its SPEF
.PHONY: compact-fresh-path
compact-fresh-path: compact-gds
	@mkdir -p $(COMPACT_DIR)/fresh_path
	OUT=$(COMPACT_DIR)/fresh_path LAYOUT=$(COMPACT_ROUTE_DIR)/beamish_tph.odb SPEF=$(COMPACT_ROUTE_DIR)/beamish_tph.spef \
		SDC=$(COMPACT_ROUTE_DIR)/beamish_tph.sdc SHIFT_SDC=$(COMPACT_ROUTE_DIR)/beamish_tph_shift.sdc \
		THREADS=$(COMPACT_THREADS) FLOW_HOME=$(abspath $(KIT_HOME)) $(PLACE_ROUTE) flow/fresh_path.tcl \
		> $(COMPACT_DIR)/fresh_path/fresh_path.log 2>&1 \
		|| { grep -h "FLOW-FAIL\|ERROR" $(COMPACT_DIR)/fresh_path/fresh_path.log; tail -5 $(COMPACT_DIR)/fresh_path/fresh_path.log; exit 1; }
	@cat $(COMPACT_DIR)/fresh_path/fresh_path.txt
