# Testbench: build once, then run every bench entry of design.json as sign-off does
TB_BUILD := $(BUILD)/tb
TB_THREADS ?= 2
TB_PERIOD_NS := 1.0
TB_TIMEOUT_S := 120

TB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# The kit's clock-gate model is not read by the simulator, so a small one stands in
TB_CELLS := $(TB_BUILD)/cells/ICGx1_ASAP7_75t_R.v

$(TB_CELLS):
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

$(TB_BUILD)/obj/Vtb: $(TB_CELLS) $(TB_RTL) $(TB_FILES) tb/tph_ref_model.sv design.json
	@mkdir -p $(TB_BUILD)
	$(SIMULATE_VERILATOR) --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module $(TB_TOP) \
	  -Mdir $(TB_BUILD)/obj -o Vtb $(TB_CELLS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TB_BUILD)/build.log; exit 1; }

# A run passes on exit 0, no failure line, and BENCH PASS as its last own line
.PHONY: bench
bench: $(TB_BUILD)/obj/Vtb
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(TB_BUILD)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(TB_BUILD)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout $(TB_TIMEOUT_S) $(TB_BUILD)/obj/Vtb $$args +period_ns=$(TB_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.2f", ns / 1e9 }'); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    passed=$$((passed + 1)); printf '%-28s pass %6s s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf '%-28s FAIL %6s s  %s\n' "$$name" "$$seconds" \
	      "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done < $(TB_BUILD)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
