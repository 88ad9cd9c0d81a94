# Hand-off views for chip integration

# The views are made from the kit-update ECO's routed layout, under the
# updated kit. HANDOFF_FROM and HANDOFF_FLOW_HOME may name another routed
# folder and its kit, such as the base in $(BUILD)/route.
HANDOFF_FROM ?= $(ECO_DIR)
HANDOFF_FLOW_HOME ?= $(abspath $(KIT_HOME))
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHANGES ?=
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_SHIFT_CORNERS := ss ff
HANDOFF_WORK := $(HANDOFF_DIR)/work

HANDOFF_LAYOUT := $(addprefix $(HANDOFF_FROM)/beamish_tph,.odb .def .v .spef .gds .sdc _shift.sdc)
HANDOFF_LIB_DIR := $(HANDOFF_FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LIBRARIES = $(wildcard $(foreach group,SIMPLE AO OA INVBUF,$(foreach vt,LVT SLVT,$(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_*)) \
	$(foreach group,SEQ INVBUF SIMPLE AO OA,$(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)_RVT_*)) \
	$(HANDOFF_LIB_DIR)/fakeram7_256x32.lib $(HANDOFF_LIB_DIR)/fakeregfile_128x64.lib

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/beamish_tph,.gds .v .spef _func.sdc _shift.sdc)
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/beamish_tph_$(corner).lib)
HANDOFF_SHIFT_TIMING := $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_DIR)/beamish_tph_shift_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/beamish_tph.lef $(HANDOFF_DIR)/beamish_tph_spares.txt \
	$(HANDOFF_TIMING) $(HANDOFF_SHIFT_TIMING)

.PHONY: handoff handoff-check handoff-check-negative FORCE
FORCE:

# The timing views go as parallel jobs, one session each, also when make
# itself runs serially.
handoff: $(HANDOFF_COPIES) $(HANDOFF_DIR)/beamish_tph.lef $(HANDOFF_DIR)/beamish_tph_spares.txt \
		$(HANDOFF_WORK)/func_views.sdc $(HANDOFF_WORK)/shift_views.sdc
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(if $(filter -j%,$(MAKEFLAGS)),,-j 3) \
		$(HANDOFF_TIMING) $(HANDOFF_SHIFT_TIMING)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "handoff: %-24s %10d bytes\n", $$NF, $$5 }'

# Stamp of the layout and libraries
$(HANDOFF_WORK)/inputs.sha256: $(HANDOFF_LAYOUT) FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_LAYOUT) $(HANDOFF_LIBRARIES) > $@.new \
		|| { rm -f $@.new; echo "handoff: a layout file or library is missing (HANDOFF_FROM=$(HANDOFF_FROM), HANDOFF_FLOW_HOME=$(HANDOFF_FLOW_HOME))"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copies
$(HANDOFF_DIR)/beamish_tph.gds $(HANDOFF_DIR)/beamish_tph.v $(HANDOFF_DIR)/beamish_tph.spef: $(HANDOFF_DIR)/%: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_FROM)/$* $@

$(HANDOFF_DIR)/beamish_tph_func.sdc: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_FROM)/beamish_tph.sdc $@

$(HANDOFF_DIR)/beamish_tph_shift.sdc: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_FROM)/beamish_tph_shift.sdc $@

# Abstract
$(HANDOFF_DIR)/beamish_tph.lef: $(HANDOFF_WORK)/inputs.sha256 flow/handoff_lef.tcl
	@echo "handoff: abstract"
	@start=$$(date +%s); \
	LAYOUT=$(HANDOFF_FROM)/beamish_tph.odb OUT=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS) \
		$(PLACE_ROUTE) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 && grep -q "^handoff: beamish_tph.lef written" $(HANDOFF_WORK)/lef.log \
		|| { rm -f $@; grep -h "ERROR" $(HANDOFF_WORK)/lef.log || tail -5 $(HANDOFF_WORK)/lef.log; exit 1; }; \
	echo "handoff: beamish_tph.lef in $$(( $$(date +%s) - start )) s"

# Spare cells, from the routed DEF
$(HANDOFF_DIR)/beamish_tph_spares.txt: $(HANDOFF_WORK)/inputs.sha256 flow/handoff_spares.py $(HANDOFF_CHANGES)
	python3 flow/handoff_spares.py --def $(HANDOFF_FROM)/beamish_tph.def --out $@ $(if $(HANDOFF_CHANGES),--changes $(HANDOFF_CHANGES))

# Timing views
# write_timing_model counts a port's driving cell into every arc of the
# model, so each mode's views are timed from its SDC without it.
$(HANDOFF_WORK)/func_views.sdc: HANDOFF_SDC = $(HANDOFF_FROM)/beamish_tph.sdc
$(HANDOFF_WORK)/shift_views.sdc: HANDOFF_SDC = $(HANDOFF_FROM)/beamish_tph_shift.sdc
$(HANDOFF_WORK)/func_views.sdc $(HANDOFF_WORK)/shift_views.sdc: $(HANDOFF_WORK)/inputs.sha256
	grep -v '^set_driving_cell' $(HANDOFF_SDC) > $@
	@if grep -q set_driving_cell $@; then echo "handoff: a set_driving_cell is left in $@"; rm $@; exit 1; fi

# $(call timing_view,MODE,CORNER), for the view in $@
define timing_view
	@echo "handoff: timing view $(@F:.lib=)"
	@start=$$(date +%s); \
	MODE=$(1) CORNER=$(2) VIEW=$(@F:.lib=) FLOW_HOME=$(HANDOFF_FLOW_HOME) LAYOUT=$(HANDOFF_FROM)/beamish_tph.odb \
		SPEF=$(HANDOFF_FROM)/beamish_tph.spef SDC=$(HANDOFF_WORK)/$(1)_views.sdc OUT=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS) \
		$(PLACE_ROUTE) flow/handoff_lib.tcl > $(HANDOFF_WORK)/$(@F:.lib=.log) 2>&1 \
		&& grep -q "^handoff: $(@F) written" $(HANDOFF_WORK)/$(@F:.lib=.log) \
		|| { rm -f $@; grep -h "ERROR\|HANDOFF-FAIL" $(HANDOFF_WORK)/$(@F:.lib=.log) || tail -5 $(HANDOFF_WORK)/$(@F:.lib=.log); exit 1; }; \
	grep -h "^handoff: $(1) $(2) " $(HANDOFF_WORK)/$(@F:.lib=.log); \
	echo "handoff: $(@F) in $$(( $$(date +%s) - start )) s"
endef

$(HANDOFF_TIMING): $(HANDOFF_DIR)/beamish_tph_%.lib: $(HANDOFF_WORK)/func_views.sdc flow/handoff_lib.tcl
	$(call timing_view,func,$*)

$(HANDOFF_SHIFT_TIMING): $(HANDOFF_DIR)/beamish_tph_shift_%.lib: $(HANDOFF_WORK)/shift_views.sdc flow/handoff_lib.tcl
	$(call timing_view,shift,$*)

# Read-back check
HANDOFF_CHECK_ARGS = --dir $(HANDOFF_DIR) --def $(HANDOFF_FROM)/beamish_tph.def --timer "$(PLACE_ROUTE)" \
	--tech-lef $(HANDOFF_FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(if $(HANDOFF_CHANGES),--changes $(HANDOFF_CHANGES))

handoff-check: handoff
	python3 checks/handoff_check.py $(HANDOFF_CHECK_ARGS)

# The same check on copies of the views, each spoiled one way
handoff-check-negative: handoff
	python3 tests/handoff_check_bad_inputs.py $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_WORK)/bad_inputs
