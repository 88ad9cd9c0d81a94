# Round-trip probe: the random-address run at a round trip of
# TRACKER_DEPTH - 12, beyond the tolerated one, for the line rate that the
# specification's drain section gives there. It takes the bench's variables
# from tb/tb.mk, so it is included after that file.

ROUND_TRIP_DIR = $(BUILD)/round_trip
ROUND_TRIP_BENCH = tb/tb_beamish_tph.sv
ROUND_TRIP_COPY = $(ROUND_TRIP_DIR)/$(notdir $(ROUND_TRIP_BENCH))
ROUND_TRIP_LOCKED = localparam int FIXED_ROUND_TRIP = TRACKER_DEPTH - 17;
ROUND_TRIP_PROBED = localparam int FIXED_ROUND_TRIP = TRACKER_DEPTH - 12;

# The bench's own files from design.json, with the copy in place of the bench
ROUND_TRIP_FILES = $(patsubst $(ROUND_TRIP_BENCH),$(ROUND_TRIP_COPY),$(TB_FILES))

.PHONY: round-trip-probe
round-trip-probe: $(TB_CELLS) $(TB_RTL) $(TB_FILES)
	@mkdir -p $(ROUND_TRIP_DIR)
	@found=$$(grep -cF '$(ROUND_TRIP_LOCKED)' $(ROUND_TRIP_BENCH)); \
	if [ "$$found" != 1 ]; then \
	  echo "round-trip probe: '$(ROUND_TRIP_LOCKED)' found $$found times in $(ROUND_TRIP_BENCH), wanted once"; \
	  exit 1; \
	fi
	@sed 's/$(ROUND_TRIP_LOCKED)/$(ROUND_TRIP_PROBED)/' $(ROUND_TRIP_BENCH) > $(ROUND_TRIP_COPY)
	@[ "$$(grep -cF '$(ROUND_TRIP_PROBED)' $(ROUND_TRIP_COPY))" = 1 ] \
	  || { echo "round-trip probe: the round trip was not rewritten"; exit 1; }

	$(SIMULATE_VERILATOR) --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module $(TB_TOP) \
	  -Mdir $(ROUND_TRIP_DIR)/obj -o Vtb $(TB_CELLS) $(TB_RTL) $(ROUND_TRIP_FILES) \
	  > $(ROUND_TRIP_DIR)/build.log 2>&1 \
	  || { tail -20 $(ROUND_TRIP_DIR)/build.log; exit 1; }

# The rate is below the bench's 99.9%, so the run ends with BENCH FAIL
	@timeout 300 $(ROUND_TRIP_DIR)/obj/Vtb +test=random_addr +period_ns=1.0 < /dev/null \
	  > $(ROUND_TRIP_DIR)/random_addr.log 2>&1; \
	grep -m1 '^random-address line rate .*%' $(ROUND_TRIP_DIR)/random_addr.log \
	  || { echo "round-trip probe: no rate line in $(ROUND_TRIP_DIR)/random_addr.log"; exit 1; }
