# Routing probe: the base flow on another placement
# A copy of the flow scripts, changed by $(PROBE_PATCH), takes the base's
# database from before scan stitching through placement, clock tree and
# detailed routing in a folder of its own. Without the scan-enable root
# buffer the scan_en tree is stitched otherwise, and every cell after it is
# placed differently. The probe fails where a stage stops, so any violation
# that the router leaves fails it.

PROBE_DIR ?= $(BUILD)/probe
PROBE_PATCH ?= tests/cases/probe_no_scan_enable_root.patch
PROBE_THREADS ?= $(ROUTE_THREADS)
# The probe starts from the database that scan stitching reads
PROBE_START ?= $(PLACE_DIR)/$(shell sed -n 's|^read_db $$out/||p' flow/scan_stitch.tcl)
PROBE_PLACE_ENV = OUT=$(PROBE_DIR)/place SDC=$(PLACE_SDC) THREADS=$(PROBE_THREADS) OUTLINE=$(PLACE_OUTLINE)
PROBE_ROUTE_ENV = OUT=$(PROBE_DIR)/route PLACED=$(PROBE_DIR)/place/3_place.odb SDC=$(PLACE_SDC) \
	SHIFT_SDC=$(SHIFT_SDC) THREADS=$(PROBE_THREADS)

# Figures of the probe: placement, rounds and violations by kind
PROBE_REPORT = grep -h "^place: utilization\|^scan: scan_en" $(PROBE_DIR)/place/logs/*.log; \
	grep -h "^route: .* after repair\|^route: .* violations" $(PROBE_DIR)/route/logs/5_route.log 2>/dev/null; \
	grep -o "Start [0-9]*[a-z]* optimization iteration" $(PROBE_DIR)/route/logs/5_route.log 2>/dev/null \
		| awk '{ last = $$2 + 0 } END { if (NR) print "probe: last detailed-routing round " last }'; \
	if [ -s $(PROBE_DIR)/route/5_route_drc.rpt ]; then \
		grep -o "violation type: [A-Za-z0-9]*" $(PROBE_DIR)/route/5_route_drc.rpt | sort | uniq -c | sed 's/^ */probe: /'; \
	fi

# $(call probe_stage,FOLDER,SCRIPT,NAME,ENVIRONMENT)
define probe_stage
	@echo "probe: $(3)"
	@$(4) $(PLACE_ROUTE) $(PROBE_DIR)/flow/$(2).tcl > $(PROBE_DIR)/$(1)/logs/$(3).log 2>&1 \
		|| { grep -h "FLOW-FAIL\|ERROR" $(PROBE_DIR)/$(1)/logs/$(3).log || tail -5 $(PROBE_DIR)/$(1)/logs/$(3).log; \
			$(PROBE_REPORT); exit 1; }
endef

.PHONY: route-probe probe-report
route-probe: $(PROBE_START)
	@rm -rf $(PROBE_DIR)
	@mkdir -p $(PROBE_DIR)/place/logs $(PROBE_DIR)/route/logs
	@cp -r flow $(PROBE_DIR)/flow
	@cd $(PROBE_DIR) && patch -s -p1 < $(CURDIR)/$(PROBE_PATCH)
	@cp $(PROBE_START) $(PROBE_DIR)/place/
	$(call probe_stage,place,scan_stitch,3_stitch,$(PROBE_PLACE_ENV))
	$(call probe_stage,place,place,3_place,$(PROBE_PLACE_ENV))
	$(call probe_stage,route,cts,4_cts,$(PROBE_ROUTE_ENV))
	$(call probe_stage,route,route,5_route,$(PROBE_ROUTE_ENV))
	@$(PROBE_REPORT)

probe-report:
	@$(PROBE_REPORT)
