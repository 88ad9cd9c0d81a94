# Layout through placement-stage repair, one Tcl script a stage

ifeq ($(filter %flow/synth.mk,$(MAKEFILE_LIST)),)
include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk
endif

PLACE_DIR ?= $(BUILD)/place
PLACE_THREADS ?= 6
PLACE_SDC ?= constraints/func.sdc
PLACE_OUTLINE ?= flow/outline.tcl
OPENROAD ?= openroad

.PHONY: floorplan global_place place outline picture floorplan-check floorplan-check-negative flow-checks-negative place-times

floorplan: $(PLACE_DIR)/2_pdn.odb
global_place: $(PLACE_DIR)/3_gpl.odb
place: $(PLACE_DIR)/3_place.odb $(PLACE_DIR)/beamish_tph.png place-times

# Outline
# $(PLACE_OUTLINE) is written once by the floorplan stage from the first
# scan-inserted netlist. This target drops it and sizes the die afresh.
outline:
	rm -f $(PLACE_OUTLINE)
	$(MAKE) $(PLACE_DIR)/2_floorplan.odb

# Stages
# Each stage hangs on a stamp of the content of its inputs, rewritten only when
# that content changes, so that make restarts from the first stage whose
# script, netlist, constraints or upstream database changed.
# FLOW_SETTINGS names a part's own settings, read after flow/settings.tcl
FLOW_SETTINGS ?=
export FLOW_SETTINGS
STAGE_SCRIPTS := flow/platform.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/checks.tcl flow/scan.tcl flow/macro_gates.tcl tools/tools.mk
SPARE_PLAN ?= flow/spare_plan.txt
STAGE_ENV = OUT=$(PLACE_DIR) NETLIST=$(SYN_DIR)/beamish_tph.v SDC=$(PLACE_SDC) \
	THREADS=$(PLACE_THREADS) OUTLINE=$(PLACE_OUTLINE) SPARE_PLAN=$(SPARE_PLAN)

# $(call stage,NAME,SCRIPT,INPUTS)
define stage
$(PLACE_DIR)/$(1).sha256: $(3) flow/$(2).tcl $(STAGE_SCRIPTS) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $(3) flow/$(2).tcl $(STAGE_SCRIPTS) $(wildcard constraints/*.sdc) design.json > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PLACE_DIR)/$(1).odb: $(PLACE_DIR)/$(1).sha256
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(STAGE_ENV) $(PLACE_ROUTE) flow/$(2).tcl > $(PLACE_DIR)/logs/$(1).log 2>&1 \
		|| { grep -h "FLOW-FAIL\|ERROR" $(PLACE_DIR)/logs/$(1).log || tail -5 $(PLACE_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(PLACE_DIR)/logs/$(1).seconds
	@grep -h "^outline:\|^macros:\|^pins:\|^grid:\|^scan:\|^global placement:\|^spares:\|^place:\|^gates:" $(PLACE_DIR)/logs/$(1).log || true
endef

$(eval $(call stage,2_floorplan,floorplan,$(SYN_DIR)/beamish_tph.v $(wildcard $(PLACE_OUTLINE))))
$(eval $(call stage,2_macros,macros,$(PLACE_DIR)/2_floorplan.odb))
$(eval $(call stage,2_pins,pins,$(PLACE_DIR)/2_macros.odb))
$(eval $(call stage,2_pdn,pdn,$(PLACE_DIR)/2_pins.odb))
$(eval $(call stage,3_scan_swap,scan_swap,$(PLACE_DIR)/2_pdn.odb))
$(eval $(call stage,3_gpl,global_place,$(PLACE_DIR)/3_scan_swap.odb))
$(eval $(call stage,3_spares,spares,$(PLACE_DIR)/3_gpl.odb $(SPARE_PLAN)))
$(eval $(call stage,3_stitch,scan_stitch,$(PLACE_DIR)/3_spares.odb))
$(eval $(call stage,3_place,place,$(PLACE_DIR)/3_stitch.odb))

$(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/3_stitch.odb
$(PLACE_DIR)/beamish_tph.def $(PLACE_DIR)/beamish_tph.v: $(PLACE_DIR)/3_place.odb

# Picture
# The router's database is not OpenROAD's, so the picture is drawn from the DEF.
picture: $(PLACE_DIR)/beamish_tph.png
$(PLACE_DIR)/beamish_tph.png: $(PLACE_DIR)/3_place.odb flow/picture.tcl
	DEF=$(PLACE_DIR)/beamish_tph.def PICTURE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
		$(OPENROAD) -no_init -no_splash -threads $(PLACE_THREADS) -exit flow/picture.tcl > $(PLACE_DIR)/logs/picture.log 2>&1 \
		|| { tail -5 $(PLACE_DIR)/logs/picture.log; exit 1; }

PLACE_STAGES := 2_floorplan 2_macros 2_pins 2_pdn 3_scan_swap 3_gpl 3_spares 3_stitch 3_place

place-times:
	@for stage in $(PLACE_STAGES); do cat $(PLACE_DIR)/logs/$$stage.seconds 2>/dev/null; done \
		| awk '{ printf "%-12s %5d s\n", $$1, $$2; total += $$2 } END { printf "%-12s %5d s\n", "total", total }'
	@cat $(PLACE_DIR)/3_place_summary.txt

# Floorplan and scan targets on the placed design
# FLOORPLAN_OPTIONS gives a part's utilization target, and FLOORPLAN_BAD_OPTIONS
# further bad inputs
FLOORPLAN_OPTIONS ?=
FLOORPLAN_BAD_OPTIONS ?=
floorplan-check: place
	python3 checks/floorplan_check.py --def $(PLACE_DIR)/beamish_tph.def --chains $(PLACE_DIR)/scan_chains.txt $(FLOORPLAN_OPTIONS)

floorplan-check-negative: place
	python3 tests/floorplan_check_bad_inputs.py --def $(PLACE_DIR)/beamish_tph.def --chains $(PLACE_DIR)/scan_chains.txt \
		--work $(PLACE_DIR)/bad_inputs $(FLOORPLAN_OPTIONS) $(FLOORPLAN_BAD_OPTIONS)

# The flow's own stops, each fed one spoiled input
flow-checks-negative: $(PLACE_DIR)/3_scan_swap.odb
	@for case in constraint endpoint macro supply; do \
		CASE=$$case $(STAGE_ENV) $(PLACE_ROUTE) tests/flow_checks_bad_inputs.tcl > $(PLACE_DIR)/logs/bad_$$case.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q FLOW-FAIL $(PLACE_DIR)/logs/bad_$$case.log; then \
			echo "caught $$case: $$(grep -m1 FLOW-FAIL $(PLACE_DIR)/logs/bad_$$case.log)"; \
		else \
			echo "MISSED $$case (exit $$status)"; exit 1; \
		fi; \
	done

# Clock tree, routing and GDS
# The same stamps as above, in a folder of their own. ROUTE_PLACED may name a
# placed database from elsewhere, which make then takes as it is.
ROUTE_DIR ?= $(BUILD)/route
ROUTE_THREADS ?= 8
ROUTE_PLACED ?= $(PLACE_DIR)/3_place.odb
SHIFT_SDC ?= constraints/shift.sdc
KLAYOUT ?= klayout
ROUTE_SCRIPTS := flow/platform.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/hold_trim.tcl flow/corners.tcl flow/checks.tcl flow/macro_gates.tcl tools/tools.mk
POST_ROUTE_REPAIR ?= tools/post_route_repair.tcl
# A part with power recovery finishes from that stage's database
FINISH_FROM ?= 5_repair
ROUTE_ENV = OUT=$(ROUTE_DIR) PLACED=$(ROUTE_PLACED) SDC=$(PLACE_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(ROUTE_THREADS) \
	ROUTED=$(ROUTE_DIR)/5_route.odb STAGE=5_repair REPAIRED=$(ROUTE_DIR)/$(FINISH_FROM).odb \
	POST_ROUTE_REPAIR=$(POST_ROUTE_REPAIR)

.PHONY: cts route gds route-times clock-check clock-check-negative post-route-negative

cts: $(ROUTE_DIR)/4_cts.odb
route: $(ROUTE_DIR)/beamish_tph.odb $(ROUTE_DIR)/beamish_tph.png route-times
gds: $(ROUTE_DIR)/beamish_tph.gds

# $(call layout_stage,FOLDER,NAME,SCRIPT,INPUTS,DATABASE,ENVIRONMENT)
define layout_stage
$(1)/$(2).sha256: $(4) flow/$(3).tcl $(ROUTE_SCRIPTS) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $(4) flow/$(3).tcl $(ROUTE_SCRIPTS) $(PLACE_SDC) $(SHIFT_SDC) $(wildcard constraints/*.sdc) design.json > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/$(5): $(1)/$(2).sha256
	@echo "layout: $(2)"
	@start=$$$$(date +%s); \
	$(6) $(PLACE_ROUTE) flow/$(3).tcl > $(1)/logs/$(2).log 2>&1 \
		|| { grep -h "FLOW-FAIL\|ERROR" $(1)/logs/$(2).log || tail -5 $(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start ))" > $(1)/logs/$(2).seconds
	@grep -h "^clock tree: [a-z_]* corner\|^route:\|^eco:\|^post-route:\|^recovery:\|^finish:\|^gates:" $(1)/logs/$(2).log || true

$(1)/beamish_tph.def $(1)/beamish_tph.v $(1)/beamish_tph.sdc $(1)/beamish_tph_shift.sdc $(1)/beamish_tph.spef: $(1)/beamish_tph.odb
endef

# $(call route_stage,NAME,SCRIPT,INPUTS,DATABASE)
route_stage = $(call layout_stage,$(ROUTE_DIR),$(1),$(2),$(3),$(4),$(ROUTE_ENV))

$(eval $(call route_stage,4_cts,cts,$(ROUTE_PLACED),4_cts.odb))
$(eval $(call route_stage,5_route,route,$(ROUTE_DIR)/4_cts.odb,5_route.odb))
$(eval $(call route_stage,5_repair,post_route,$(ROUTE_DIR)/5_route.odb flow/extracted.tcl $(POST_ROUTE_REPAIR),5_repair.odb))
$(eval $(call route_stage,5_recover,recover,$(ROUTE_DIR)/5_repair.odb flow/extracted.tcl,5_recover.odb))
$(eval $(call route_stage,6_finish,finish,$(ROUTE_DIR)/$(FINISH_FROM).odb flow/extracted.tcl,beamish_tph.odb))

# GDS and picture of a routed folder: $(call routed_views,FOLDER,PLATFORM)
# The picture shows cells, macros, pins and the top signal layer, so that the
# floorplan still shows through the wiring.
ROUTE_PICTURE_HIDE := M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8
define routed_views
$(1)/beamish_tph.gds: $(1)/beamish_tph.odb flow/gds.py
	@echo "layout: gds"
	@start=$$$$(date +%s); \
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(1)/beamish_tph.def -rd gds=$$@ -rd platform=$(2) \
		> $(1)/logs/gds.log 2>&1 && grep -q "^gds: .* written" $(1)/logs/gds.log \
		|| { rm -f $$@; grep -h "^gds:" $(1)/logs/gds.log || tail -5 $(1)/logs/gds.log; exit 1; }; \
	echo "gds $$$$(( $$$$(date +%s) - start ))" > $(1)/logs/gds.seconds
	@grep -h "^gds:" $(1)/logs/gds.log

$(1)/beamish_tph.png: $(1)/beamish_tph.odb flow/picture.tcl
	DEF=$(1)/beamish_tph.def PICTURE=$$@ PICTURE_HIDE="$(ROUTE_PICTURE_HIDE)" \
		QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
		$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/picture.tcl > $(1)/logs/picture.log 2>&1 \
		|| { tail -5 $(1)/logs/picture.log; exit 1; }
endef

$(eval $(call routed_views,$(ROUTE_DIR),$(FLOW_HOME)/platforms/asap7))

ROUTE_STAGES := 4_cts 5_route 5_repair 5_recover 6_finish gds

route-times:
	@for stage in $(ROUTE_STAGES); do cat $(ROUTE_DIR)/logs/$$stage.seconds 2>/dev/null; done \
		| awk '{ printf "%-12s %5d s\n", $$1, $$2; total += $$2 } END { printf "%-12s %5d s\n", "total", total }'
	@cat $(ROUTE_DIR)/6_finish_summary.txt

# Clock trees of the routed block
# One session for each mode and corner. A session that stops before its last
# line counts as a failure, as does any pin over the SDC's clock-path limit.
CLOCK_CHECK_DIR ?= $(ROUTE_DIR)/clock_check
CLOCK_CHECK_EXTRA_SDC ?=
CLOCK_CHECK_LAYOUT ?= $(ROUTE_DIR)/beamish_tph.odb
CLOCK_CHECK_FLOW_HOME ?= $(FLOW_HOME)

clock-check: $(CLOCK_CHECK_LAYOUT)
	@mkdir -p $(CLOCK_CHECK_DIR); status=0; \
	for mode in func shift; do \
		case $$mode in func) sdc="$(PLACE_SDC)" ;; shift) sdc="$(SHIFT_SDC)" ;; esac; \
		for corner in ss tt ff; do \
			log=$(CLOCK_CHECK_DIR)/$${mode}_$${corner}.log; \
			FLOW_HOME=$(CLOCK_CHECK_FLOW_HOME) LAYOUT=$(CLOCK_CHECK_LAYOUT) MODE=$$mode CORNER=$$corner SDC="$$sdc $(CLOCK_CHECK_EXTRA_SDC)" \
				THREADS=$(ROUTE_THREADS) REPORT=$(CLOCK_CHECK_DIR)/$${mode}_$${corner}.txt \
				$(PLACE_ROUTE) checks/clock_tree.tcl > $$log 2>&1 || status=1; \
			grep -q "^clock-tree: $$mode $$corner passes" $$log || status=1; \
			grep -h "^clock-tree: $$mode $$corner \|CLOCK-CHECK-FAIL" $$log || tail -3 $$log; \
		done; \
	done; \
	exit $$status

# The same check against a clock-path limit that no tree meets
clock-check-negative: $(ROUTE_DIR)/beamish_tph.odb
	@if $(MAKE) --no-print-directory clock-check CLOCK_CHECK_EXTRA_SDC=tests/cases/clock_slew_tight.sdc \
			CLOCK_CHECK_DIR=$(ROUTE_DIR)/clock_check_tight > $(ROUTE_DIR)/logs/clock_check_tight.log 2>&1; then \
		echo "MISSED: the clock-tree check passed under tests/cases/clock_slew_tight.sdc"; exit 1; \
	elif grep -q "over the SDC's clock-path slew limit" $(ROUTE_DIR)/logs/clock_check_tight.log; then \
		echo "caught: $$(grep -m1 CLOCK-CHECK-FAIL $(ROUTE_DIR)/logs/clock_check_tight.log)"; \
	else \
		echo "the clock-tree check failed for another reason:"; tail -5 $(ROUTE_DIR)/logs/clock_check_tight.log; exit 1; \
	fi

# The post-route stage against a limit that no scan-enable tree meets
# The nets of scan_en are kept from repair, so the stage must stop on them.
POST_ROUTE_FAULT_DIR ?= $(BUILD)/post_route_tight

post-route-negative: $(ROUTE_DIR)/5_route.odb
	@rm -rf $(POST_ROUTE_FAULT_DIR) && mkdir -p $(POST_ROUTE_FAULT_DIR)
	@if $(ROUTE_ENV) OUT=$(POST_ROUTE_FAULT_DIR) SDC=tests/cases/scan_enable_slew_tight.sdc \
			$(PLACE_ROUTE) flow/post_route.tcl > $(POST_ROUTE_FAULT_DIR)/5_repair.log 2>&1; then \
		echo "MISSED: the post-route stage passed under tests/cases/scan_enable_slew_tight.sdc"; exit 1; \
	elif grep -q "FLOW-FAIL: .* failing items on extracted parasitics" $(POST_ROUTE_FAULT_DIR)/5_repair.log; then \
		echo "caught: $$(grep -m1 'over the slew limit' $(POST_ROUTE_FAULT_DIR)/5_repair_after_summary.txt)"; \
	else \
		echo "the post-route stage failed for another reason:"; tail -5 $(POST_ROUTE_FAULT_DIR)/5_repair.log; exit 1; \
	fi

# Kit-update ECO
# The routed base, before fill, takes the updated kit in a folder of its own:
# withdrawn cells replaced and repaired, then the same post-route and finish
# stages as the base, under the kit copy's libraries and rules.
KIT_HOME ?= $(BUILD)/kit
KIT_STAMP ?= $(KIT_HOME)/kit.stamp
ECO_DIR ?= $(BUILD)/eco/route
ECO_ENV = OUT=$(ECO_DIR) SDC=$(PLACE_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(ROUTE_THREADS) \
	FLOW_HOME=$(abspath $(KIT_HOME)) BASE=$(ROUTE_DIR)/5_repair.odb \
	ROUTED=$(ECO_DIR)/7_eco.odb STAGE=7_repair REPAIRED=$(ECO_DIR)/7_repair.odb \
	POST_ROUTE_REPAIR=$(POST_ROUTE_REPAIR)
eco_stage = $(call layout_stage,$(ECO_DIR),$(1),$(2),$(3),$(4),$(ECO_ENV))

.PHONY: eco eco-gds eco-times
eco: $(ECO_DIR)/beamish_tph.odb $(ECO_DIR)/beamish_tph.png eco-times
eco-gds: $(ECO_DIR)/beamish_tph.gds

$(eval $(call eco_stage,7_eco,eco,$(ROUTE_DIR)/5_repair.odb $(KIT_STAMP) flow/extracted.tcl,7_eco.odb))
$(eval $(call eco_stage,7_repair,post_route,$(ECO_DIR)/7_eco.odb $(KIT_STAMP) flow/extracted.tcl $(POST_ROUTE_REPAIR),7_repair.odb))
$(eval $(call eco_stage,8_finish,finish,$(ECO_DIR)/7_repair.odb $(KIT_STAMP) flow/extracted.tcl,beamish_tph.odb))
$(eval $(call routed_views,$(ECO_DIR),$(abspath $(KIT_HOME))/platforms/asap7))

ECO_STAGES := 7_eco 7_repair 8_finish gds

# The frozen RTL synthesized on the updated kit
# Sign-off of the ECO compares its netlist with a synthesized one, and the
# base's holds withdrawn cells that the updated libraries no longer describe.
ECO_SYN_DIR ?= $(BUILD)/eco/syn
.PHONY: eco-synth
eco-synth: $(ECO_SYN_DIR)/beamish_tph.v

$(ECO_SYN_DIR)/inputs.sha256: $(KIT_STAMP) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) $(KIT_STAMP); $(SYNTHESIZE_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYN_DIR)/beamish_tph.v: $(ECO_SYN_DIR)/inputs.sha256
	FLOW_HOME=$(abspath $(KIT_HOME)) $(SYNTHESIZE) $(ECO_SYN_DIR) $(THREADS) > $(ECO_SYN_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYN_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYN_DIR)/summary.txt

eco-times:
	@for stage in $(ECO_STAGES); do cat $(ECO_DIR)/logs/$$stage.seconds 2>/dev/null; done \
		| awk '{ printf "%-12s %5d s\n", $$1, $$2; total += $$2 } END { printf "%-12s %5d s\n", "total", total }'
	@cat $(ECO_DIR)/6_finish_summary.txt
