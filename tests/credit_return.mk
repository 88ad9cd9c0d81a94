# Credit-return probe: the random-address run of the locked bench with other
# sets of stalled targets than the bench's two, on the compact part's RTL.
# 'three': targets 1, 2 and 3 stall together and get their credits back, and
# the lines to target 0 are held to the limit. 'one': target 1 stalls alone,
# and the lines to targets 0, 2 and 3 are held to it. Each variant passes on
# BENCH PASS as the run's last own line. The negative runs 'three' on the
# compact RTL without eco/fresh_first.patch and must fail the latency limit.
# Included after tb/tb.mk and eco/compact.mk.

CREDIT_RETURN_DIR = $(BUILD)/credit_return
CREDIT_RETURN_VARIANTS = three one
CREDIT_RETURN_BEFORE = $(CREDIT_RETURN_DIR)/before/src

.PHONY: credit-return-probe credit-return-probe-negative credit-return-run

credit-return-probe: compact-rtl
	@for variant in $(CREDIT_RETURN_VARIANTS); do \
	  $(MAKE) --no-print-directory -C $(COMPACT_SRC) -f $(CURDIR)/tools/tools.mk -f $(CURDIR)/tb/tb.mk \
	    -f $(CURDIR)/tests/credit_return.mk credit-return-run VARIANT=$$variant \
	    CREDIT_RETURN_OUT=$(abspath $(CREDIT_RETURN_DIR))/$$variant BUILD=$(abspath $(CREDIT_RETURN_DIR))/$$variant \
	    PROJECT=$(CURDIR) || exit 1; \
	done

# The compact RTL before the mend: the power-recovered part's copy with the
# backlog drain alone
$(CREDIT_RETURN_BEFORE)/tree.sha256: $(COMPACT_SRC)/tree.sha256 eco/latency_drain.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/macros $(LP_SRC)/constraints $(LP_SRC)/tools $(LP_SRC)/design.json $(@D)/
	@patch --quiet --batch -p1 -d $(@D) < eco/latency_drain.patch
	@cd $(@D) && sha256sum rtl/*.v tb/*.sv > tree.sha256

credit-return-probe-negative: $(CREDIT_RETURN_BEFORE)/tree.sha256
	@out=$(abspath $(CREDIT_RETURN_DIR))/negative; \
	if $(MAKE) --no-print-directory -C $(CREDIT_RETURN_BEFORE) -f $(CURDIR)/tools/tools.mk -f $(CURDIR)/tb/tb.mk \
	     -f $(CURDIR)/tests/credit_return.mk credit-return-run VARIANT=three \
	     CREDIT_RETURN_OUT=$$out BUILD=$$out PROJECT=$(CURDIR); then \
	  echo "credit-return probe negative: the RTL without the mend passed; the probe is blind"; exit 1; \
	elif grep -q 'BENCH FAIL random_addr \[latency_after_credit_return\]: latency_limit' $$out/random_addr.log; then \
	  echo "credit-return probe negative: caught, $$(grep -o 'requested [0-9]* cycles after' $$out/random_addr.log | head -1)"; \
	else \
	  echo "credit-return probe negative: the run failed, but not on the latency limit"; exit 1; \
	fi

# One variant, run inside a source copy with the bench's variables of tb/tb.mk
CREDIT_RETURN_COPY = $(CREDIT_RETURN_OUT)/tb_beamish_tph.sv
CREDIT_RETURN_FILES = $(patsubst tb/tb_beamish_tph.sv,$(CREDIT_RETURN_COPY),$(TB_FILES))

credit-return-run: $(TB_CELLS) $(TB_RTL) $(TB_FILES)
	@mkdir -p $(CREDIT_RETURN_OUT)
	@python3 $(PROJECT)/tests/credit_return_variant.py $(VARIANT) tb/tb_beamish_tph.sv $(CREDIT_RETURN_COPY)
	@$(SIMULATE_VERILATOR) --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module $(TB_TOP) \
	  -Mdir $(CREDIT_RETURN_OUT)/obj -o Vtb $(TB_CELLS) $(TB_RTL) $(CREDIT_RETURN_FILES) \
	  > $(CREDIT_RETURN_OUT)/build.log 2>&1 \
	  || { tail -20 $(CREDIT_RETURN_OUT)/build.log; exit 1; }
	@timeout 120 $(CREDIT_RETURN_OUT)/obj/Vtb +test=random_addr +period_ns=1.0 < /dev/null \
	  > $(CREDIT_RETURN_OUT)/random_addr.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $(CREDIT_RETURN_OUT)/random_addr.log | tail -n 1); \
	line=$$(grep -m1 '^around a credit stall' $(CREDIT_RETURN_OUT)/random_addr.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -n "$$line" ] \
	   && ! grep -q -e 'BENCH FAIL' -e '%Error' $(CREDIT_RETURN_OUT)/random_addr.log; then \
	  echo "credit-return probe $(VARIANT): pass, $$line"; \
	else \
	  echo "credit-return probe $(VARIANT): FAIL, $$(grep -m1 -e 'BENCH FAIL' -e '%Error' $(CREDIT_RETURN_OUT)/random_addr.log)"; \
	  exit 1; \
	fi
