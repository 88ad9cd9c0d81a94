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
STAGE_SCRIPTS := flow/platform.tcl flow/checks.tcl flow/scan.tcl tools/tools.mk
STAGE_ENV = OUT=$(PLACE_DIR) NETLIST=$(SYN_DIR)/beamish_tph.v SDC=$(PLACE_SDC) \
	THREADS=$(PLACE_THREADS) OUTLINE=$(PLACE_OUTLINE)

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
	@grep -h "^outline:\|^macros:\|^pins:\|^grid:\|^scan:\|^global placement:\|^place:" $(PLACE_DIR)/logs/$(1).log || true
endef

$(eval $(call stage,2_floorplan,floorplan,$(SYN_DIR)/beamish_tph.v $(wildcard $(PLACE_OUTLINE))))
$(eval $(call stage,2_macros,macros,$(PLACE_DIR)/2_floorplan.odb))
$(eval $(call stage,2_pins,pins,$(PLACE_DIR)/2_macros.odb))
$(eval $(call stage,2_pdn,pdn,$(PLACE_DIR)/2_pins.odb))
$(eval $(call stage,3_scan_swap,scan_swap,$(PLACE_DIR)/2_pdn.odb))
$(eval $(call stage,3_gpl,global_place,$(PLACE_DIR)/3_scan_swap.odb))
$(eval $(call stage,3_stitch,scan_stitch,$(PLACE_DIR)/3_gpl.odb))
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

PLACE_STAGES := 2_floorplan 2_macros 2_pins 2_pdn 3_scan_swap 3_gpl 3_stitch 3_place

place-times:
	@for stage in $(PLACE_STAGES); do cat $(PLACE_DIR)/logs/$$stage.seconds 2>/dev/null; done \
		| awk '{ printf "%-12s %5d s\n", $$1, $$2; total += $$2 } END { printf "%-12s %5d s\n", "total", total }'
	@cat $(PLACE_DIR)/3_place_summary.txt

# Floorplan and scan targets on the placed design
floorplan-check: place
	python3 checks/floorplan_check.py --def $(PLACE_DIR)/beamish_tph.def --chains $(PLACE_DIR)/scan_chains.txt

floorplan-check-negative: place
	python3 tests/floorplan_check_bad_inputs.py --def $(PLACE_DIR)/beamish_tph.def --chains $(PLACE_DIR)/scan_chains.txt \
		--work $(PLACE_DIR)/bad_inputs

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
