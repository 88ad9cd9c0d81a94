# Round-robin bench on the compact part's RTL, and its negative: the same
# bench on a copy with the round-robin mask moving in every cycle, which must
# end in BENCH FAIL. Sign-off runs the bench as an extra bench; these targets
# show it failing on the fault. Included after eco/compact.mk.

ROUND_ROBIN_DIR = $(BUILD)/compact/round_robin
ROUND_ROBIN_FAULT = compact_round_robin_every_cycle

# $(1): folder with rtl/ and macros/ and a file list; $(2): output folder
define round_robin_run
	@mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(f.replace("build/compact/src/", "") for f in json.load(open(sys.argv[1]))["files"]))' \
		eco/design_compact.json > $(2)/files.txt || { echo "round-robin: no file list"; exit 1; }
	@{ sed 's|^|$(abspath $(1))/|' $(2)/files.txt; \
		printf '%s\n' $(abspath $(TB_CELLS)) $(CURDIR)/macros/fakeram7_256x32.v $(CURDIR)/macros/fakeregfile_128x64.v \
		$(CURDIR)/tests/round_robin_tb.sv; } > $(2)/run.f
	@for file in $$(cat $(2)/run.f); do [ -f "$$file" ] || { echo "round-robin: $$file is missing"; exit 1; }; done
	@$(SIMULATE_VERILATOR) --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module round_robin_tb \
		-Mdir $(2)/obj -o Vtb -f $(2)/run.f > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	@timeout 60 $(2)/obj/Vtb +test=round_robin +period_ns=1.0 < /dev/null > $(2)/run.log 2>&1; echo $$? > $(2)/status
endef

.PHONY: round-robin round-robin-negative
round-robin: compact-rtl $(TB_CELLS)
	$(call round_robin_run,$(COMPACT_SRC),$(ROUND_ROBIN_DIR)/compact)
	@last=$$(grep -v '^- ' $(ROUND_ROBIN_DIR)/compact/run.log | tail -n 1); \
	if [ "$$(cat $(ROUND_ROBIN_DIR)/compact/status)" = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  echo "round-robin: pass, $$(grep -m1 '^round_robin:' $(ROUND_ROBIN_DIR)/compact/run.log)"; \
	else \
	  echo "round-robin: FAIL, $$(grep -m1 -e 'BENCH FAIL' -e '%Error' $(ROUND_ROBIN_DIR)/compact/run.log)"; exit 1; \
	fi

$(ROUND_ROBIN_DIR)/fault/tree.sha256: $(COMPACT_SRC)/tree.sha256 tests/faults/$(ROUND_ROBIN_FAULT).patch
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(COMPACT_SRC)/rtl $(@D)/
	@patch --quiet --batch -p1 -d $(@D) < tests/faults/$(ROUND_ROBIN_FAULT).patch
	@cd $(@D) && sha256sum rtl/*.v > tree.sha256

round-robin-negative: $(ROUND_ROBIN_DIR)/fault/tree.sha256 $(TB_CELLS)
	$(call round_robin_run,$(ROUND_ROBIN_DIR)/fault,$(ROUND_ROBIN_DIR)/fault_run)
	@if grep -q '^BENCH FAIL round_robin:' $(ROUND_ROBIN_DIR)/fault_run/run.log; then \
	  echo "round-robin negative: caught, $$(grep -m1 '^BENCH FAIL' $(ROUND_ROBIN_DIR)/fault_run/run.log)"; \
	else \
	  echo "round-robin negative: the fault was not caught"; tail -3 $(ROUND_ROBIN_DIR)/fault_run/run.log; exit 1; \
	fi
