# Synthesis and equivalence

SYN_DIR ?= $(BUILD)/syn
SYNTH_PARAMETERS ?=
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk

.PHONY: synth equiv FORCE
.DELETE_ON_ERROR:

synth: $(SYN_DIR)/beamish_tph.v

# Make goes by file dates, so the netlist hangs on a stamp that is rewritten
# only when the inputs, the parameters or the tool's version change. With
# SYN_GIVEN set, the netlist in SYN_DIR comes from elsewhere (the 1.2 GHz
# part's synthesis) and is taken as it is.
ifeq ($(SYN_GIVEN),)
$(SYN_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "parameters $(SYNTH_PARAMETERS)"; $(SYNTHESIZE_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYN_DIR)/beamish_tph.v: $(SYN_DIR)/inputs.sha256
	$(SYNTHESIZE) $(SYN_DIR) $(THREADS) $(SYNTH_PARAMETERS) > $(SYN_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	@cat $(SYN_DIR)/summary.txt
endif

# The last netlist of the flow through global placement, unless NETLIST names another
NETLIST ?= $(BUILD)/place/beamish_tph.v
EQUIV_DIR ?= $(BUILD)/equiv

equiv: $(SYN_DIR)/beamish_tph.v
	$(CHECK_EQUIVALENCE) $(NETLIST) $(EQUIV_DIR) $(SYN_DIR)/stages $(THREADS)
