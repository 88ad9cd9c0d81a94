# Murphi models of the ordering protocol, run outside CI
BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_CHECK := bash model/check.sh $(MODEL_DIR)
MESSAGES := model/messages.m
PIPELINE := model/pipeline.m
CROSSING := PORT_COUNT=2 ENTRY_COUNT=2 RESET_LIMIT=0 CROSSING_WRITES=true

.PHONY: model model-home-holds

model:
	rm -rf $(MODEL_DIR)
	mkdir -p $(MODEL_DIR)

# message model
	$(MODEL_CHECK) messages $(MESSAGES) pass
	$(MODEL_CHECK) messages_crossing $(MESSAGES) pass $(CROSSING)
	$(MODEL_CHECK) messages_crossing_holding_home $(MESSAGES) \
	  'fail:liveness property "every accepted line is acknowledged" violated' \
	  $(CROSSING) HOME_HOLDS_DBID=true HOME_HOLDS_COMP=true HOME_HOLDS_CREDIT=true

# design alternatives that must fail
	$(MODEL_CHECK) messages_no_hazard_filter $(MESSAGES) \
	  'fail:younger write to a line requested before the older was acknowledged' \
	  HAZARD_FILTER=false
	$(MODEL_CHECK) messages_short_link_low $(MESSAGES) \
	  'fail:invariant "fabric transactions match the tracker" failed' \
	  LINK_LOW_COVERS_DROP=false
	$(MODEL_CHECK) messages_responses_while_link_down $(MESSAGES) \
	  'fail:response for an entry that has no request outstanding' \
	  RESPONSES_IGNORED_WHILE_DOWN=false
	$(MODEL_CHECK) messages_credits_while_link_down $(MESSAGES) \
	  'fail:credits are conserved" failed|credit beyond the grant|request reuses a transaction ID still in flight' \
	  CREDITS_IGNORED_WHILE_DOWN=false

# pipeline model
	$(MODEL_CHECK) pipeline $(PIPELINE) pass
	$(MODEL_CHECK) pipeline_late_checked_bit $(PIPELINE) \
	  'fail:younger write to a line requested before the older was acknowledged' \
	  CHECKED_BIT_IN_CYCLE_5=false
	$(MODEL_CHECK) pipeline_last_pick_not_held $(PIPELINE) \
	  'fail:data sent twice|invariant "the data register holds a line with a DBID and no data sent" failed' \
	  LAST_PICK_HELD_OUT=false

	@echo "models: all results as expected"

# Homes that hold only DBID or only Comp. Slow, so not in model.
model-home-holds:
	mkdir -p $(MODEL_DIR)
	$(MODEL_CHECK) messages_crossing_home_holds_dbid $(MESSAGES) \
	  'fail:liveness property "every accepted line is acknowledged" violated' \
	  $(CROSSING) HOME_HOLDS_DBID=true
	$(MODEL_CHECK) messages_crossing_home_holds_comp $(MESSAGES) \
	  'fail:liveness property "every accepted line is acknowledged" violated' \
	  $(CROSSING) HOME_HOLDS_COMP=true
