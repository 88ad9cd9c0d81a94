# Own checks: four-state reset check on the RTL and on a netlist

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_NETLIST ?= $(BUILD)/route/beamish_tph.v
XCHECK_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
XCHECK_MACROS := $(CURDIR)/macros/fakeram7_256x32.v $(CURDIR)/macros/fakeregfile_128x64.v
XCHECK_BENCH := $(CURDIR)/checks/xcheck_tb.sv

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-negative
xcheck: xcheck-rtl xcheck-netlist xcheck-negative

$(XCHECK_DIR)/cells/cells.f: checks/cell_models.sh
	bash checks/cell_models.sh $(XCHECK_DIR)/cells

# The simulator exits 1 on $$error; the PASS line is required as well.
define xcheck_run
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(1) > $(XCHECK_DIR)/$(2).f
	cd $(XCHECK_DIR) && $(SIMULATE) -f $(2).f --top xcheck_tb --seed 1 $(3) > $(2).log 2>&1; status=$$?; \
		tail -3 $(2).log; [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(2).log
endef

xcheck-rtl: $(XCHECK_DIR)/cells/cells.f
	$(call xcheck_run,$(XCHECK_RTL) $(XCHECK_MACROS) $(CURDIR)/$(XCHECK_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $(XCHECK_BENCH),rtl,)

xcheck-netlist: $(XCHECK_DIR)/cells/cells.f $(XCHECK_NETLIST)
	$(call xcheck_run,$$(cat $(XCHECK_DIR)/cells/cells.f | sed 's|^|$(CURDIR)/|') $(XCHECK_MACROS) $(CURDIR)/$(XCHECK_NETLIST) $(XCHECK_BENCH),netlist,-nospecify)

# A ready flop without its reset must fail the check
xcheck-negative: $(XCHECK_DIR)/cells/cells.f
	rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad && cp -r rtl $(XCHECK_DIR)/bad/
	cd $(XCHECK_DIR)/bad && patch -s -p1 < $(CURDIR)/tests/faults/xcheck_unreset_ready.patch
	if $(MAKE) --no-print-directory xcheck-rtl XCHECK_DIR=$(XCHECK_DIR)/bad XCHECK_RTL="$(subst $(CURDIR)/rtl,$(CURDIR)/$(XCHECK_DIR)/bad/rtl,$(XCHECK_RTL))" >/dev/null 2>&1; \
		then echo "xcheck: the unreset ready flop was not caught"; exit 1; \
		else echo "xcheck: the unreset ready flop was caught"; fi

# Scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(BUILD)/route/beamish_tph.v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SCAN_DIR ?= $(BUILD)/scan_shift

.PHONY: scan-shift scan-shift-negative
scan-shift: $(XCHECK_DIR)/cells/cells.f $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)
	python3 checks/scan_lengths.py $(SCAN_CHAINS) $(SCAN_SKEW) > $(SCAN_DIR)/lengths.args
	{ sed 's|^|$(CURDIR)/|' $(XCHECK_DIR)/cells/cells.f; printf '%s\n' $(XCHECK_MACROS) $(CURDIR)/$(SCAN_NETLIST) $(CURDIR)/checks/scan_shift_tb.sv; } > $(SCAN_DIR)/run.f
	cd $(SCAN_DIR) && $(SIMULATE) -f run.f --top scan_shift_tb --seed 1 -nospecify $$(cat lengths.args) > run.log 2>&1; status=$$?; \
		tail -3 run.log; [ $$status -eq 0 ] && grep -q "^SCAN PASS" run.log

# A chain list one flop longer than the netlist's chain must fail
scan-shift-negative:
	if $(MAKE) --no-print-directory scan-shift SCAN_DIR=$(SCAN_DIR)/negative SCAN_SKEW=--lengthen-first >/dev/null 2>&1; \
		then echo "scan-shift: the wrong chain length was not caught"; exit 1; \
		else echo "scan-shift: the wrong chain length was caught"; fi

# SLVT share of the final layout's standard cells
SLVT_DEF ?= $(BUILD)/route/beamish_tph.def
.PHONY: slvt-check slvt-check-negative
slvt-check: $(SLVT_DEF)
	python3 checks/slvt_share.py $(SLVT_DEF)

# The same layout against a limit it cannot meet must fail
slvt-check-negative: $(SLVT_DEF)
	if python3 checks/slvt_share.py $(SLVT_DEF) --limit 0 >/dev/null; \
		then echo "slvt-check: a zero limit was not caught"; exit 1; \
		else echo "slvt-check: a zero limit was caught"; fi

# Spare cells of a routed layout against the spare plan, and against the
# base's spares when SPARE_BASE is set
SPARE_DEF ?= $(BUILD)/route/beamish_tph.def
SPARE_BASE ?=
SPARE_PLAN ?= flow/spare_plan.txt
SPARE_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
SPARE_WORK ?= $(BUILD)/spare_check
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_DFFHQNH2V2X.lef asap7sc7p5t_DFFHQNV2X.lef \
	asap7sc7p5t_DFFHQNV4X.lef asap7sc7p5t_DFHV2X.lef fakeram7_256x32.lef fakeregfile_128x64.lef)
SPARE_ARGS = --plan $(SPARE_PLAN) --chains $(SPARE_CHAINS) --lef $(LAYOUT_LEFS)

.PHONY: spare-check eco-spare-check spare-check-negative macro-check macro-check-negative
spare-check: $(SPARE_DEF)
	python3 checks/spare_check.py --def $(SPARE_DEF) $(if $(SPARE_BASE),--base $(SPARE_BASE)) $(SPARE_ARGS)

# The ECO must keep every spare of the base where it was
eco-spare-check: $(ECO_DIR)/beamish_tph.def $(BUILD)/route/beamish_tph.def
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(ECO_DIR)/beamish_tph.def SPARE_BASE=$(BUILD)/route/beamish_tph.def

# A moved spare, a floating input, a missing cluster and a loaded output must
# each fail, and the unspoiled layout must pass
spare-check-negative: $(SPARE_DEF)
	python3 tests/spare_check_bad_inputs.py --def $(SPARE_DEF) $(SPARE_ARGS) --work $(SPARE_WORK)/bad_inputs

# Macros of the ECO against the base
MACRO_BASE ?= $(BUILD)/route/beamish_tph.def
MACRO_DEF ?= $(ECO_DIR)/beamish_tph.def
MACRO_OPTIONS ?=
macro-check: $(MACRO_BASE) $(MACRO_DEF)
	python3 checks/macro_check.py --base $(MACRO_BASE) --def $(MACRO_DEF) --lef $(LAYOUT_LEFS) $(MACRO_OPTIONS)

# A macro moved by one site must fail
macro-check-negative: $(MACRO_BASE) $(MACRO_DEF)
	python3 tests/macro_check_bad_inputs.py --base $(MACRO_BASE) --def $(MACRO_DEF) --lef $(LAYOUT_LEFS) $(MACRO_OPTIONS) \
		--work $(BUILD)/macro_check/bad_inputs

# Spares of the metal ECO against the kit-update layout and the change list
MECO_SPARE_ARGS = --def $(MECO_DIR)/beamish_tph.def --base $(ECO_DIR)/beamish_tph.def --changes $(MECO_CHANGES) \
	--plan $(SPARE_PLAN) --chains $(MECO_DIR)/scan_chains.txt --lef $(LAYOUT_LEFS)

.PHONY: meco-spare-check meco-spare-check-negative meco-masks spare-picture meco-picture
meco-spare-check: $(MECO_DIR)/beamish_tph.def $(ECO_DIR)/beamish_tph.def
	python3 checks/spare_check.py $(MECO_SPARE_ARGS)

# A used spare left out of the change list, an unused spare listed as used
# and a line that is no change must each fail
meco-spare-check-negative: $(MECO_DIR)/beamish_tph.def $(ECO_DIR)/beamish_tph.def
	python3 tests/meco_spare_check_bad_inputs.py $(MECO_SPARE_ARGS) --work $(SPARE_WORK)/meco_bad_inputs

# Layers of the metal ECO's GDS that differ from the kit-update GDS
MECO_MASKS ?= $(BUILD)/meco/masks.txt
meco-masks: $(MECO_MASKS)
$(MECO_MASKS): $(ECO_DIR)/beamish_tph.gds $(MECO_DIR)/beamish_tph.gds checks/mask_diff.py
	@mkdir -p $(@D)
	python3 checks/mask_diff.py $(ECO_DIR)/beamish_tph.gds $(MECO_DIR)/beamish_tph.gds > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && tail -1 $@

# Pictures with the spare clusters, and with the metal ECO's used spares and nets
SPARE_PICTURE ?= $(ROUTE_DIR)/spares.png
MECO_PICTURE ?= $(MECO_DIR)/meco.png
spare-picture: $(SPARE_PICTURE)
meco-picture: $(MECO_PICTURE)

$(SPARE_PICTURE): $(ROUTE_DIR)/beamish_tph.def flow/picture_spares.py
	$(KLAYOUT) -zz -r flow/picture_spares.py -rd def=$(ROUTE_DIR)/beamish_tph.def \
		-rd platform=$(FLOW_HOME)/platforms/asap7 -rd picture=$@ > $(@D)/spares_picture.log 2>&1 \
		&& grep -q "^picture: .* written" $(@D)/spares_picture.log \
		|| { rm -f $@; grep -h "^picture:" $(@D)/spares_picture.log || tail -5 $(@D)/spares_picture.log; exit 1; }
	@grep -h "^picture:" $(@D)/spares_picture.log

$(MECO_PICTURE): $(MECO_DIR)/beamish_tph.def $(MECO_CHANGES) flow/picture_spares.py
	$(KLAYOUT) -zz -r flow/picture_spares.py -rd def=$(MECO_DIR)/beamish_tph.def -rd platform=$(MECO_KIT) \
		-rd changes=$(MECO_CHANGES) -rd nets=$(MECO_DIR)/meco_nets.txt -rd picture=$@ > $(@D)/meco_picture.log 2>&1 \
		&& grep -q "^picture: .* written" $(@D)/meco_picture.log \
		|| { rm -f $@; grep -h "^picture:" $(@D)/meco_picture.log || tail -5 $(@D)/meco_picture.log; exit 1; }
	@grep -h "^picture:" $(@D)/meco_picture.log

# Released layouts against another build of them
# The base, the kit-update ECO, the metal ECO and the 1.2 GHz part of this
# build must equal those of REFERENCE (another build folder, such as a clean
# clone's): the DEF and the routed netlist byte for byte, and the GDS layer by
# layer, since the GDS writer stamps the write time into the file.
REFERENCE ?=
RELEASED_FOLDERS := route eco/route meco/route 1g2/route lp/route
REBUILT_DIR ?= $(BUILD)/rebuilt

.PHONY: rebuilt-same rebuilt-same-negative
rebuilt-same:
	@test -n "$(REFERENCE)" || { echo "rebuilt-same: name the other build with REFERENCE="; exit 1; }
	@mkdir -p $(REBUILT_DIR); status=0; \
	for folder in $(RELEASED_FOLDERS); do \
		for file in beamish_tph.def beamish_tph.v; do \
			if cmp -s $(BUILD)/$$folder/$$file $(REFERENCE)/$$folder/$$file; then echo "rebuilt-same: $$folder/$$file equal"; \
			else echo "rebuilt-same: FAIL $$folder/$$file differs or is missing"; status=1; fi; \
		done; \
		log=$(REBUILT_DIR)/$$(echo $$folder | tr / _)_gds.txt; \
		python3 checks/mask_diff.py $(REFERENCE)/$$folder/beamish_tph.gds $(BUILD)/$$folder/beamish_tph.gds > $$log 2>&1 || status=1; \
		if grep -q "^mask-diff: 0 of [1-9][0-9]* layers changed" $$log; then echo "rebuilt-same: $$folder/beamish_tph.gds $$(tail -1 $$log | cut -d' ' -f2-)"; \
		else echo "rebuilt-same: FAIL $$folder/beamish_tph.gds: $$(tail -1 $$log)"; status=1; fi; \
	done; \
	exit $$status

# The same comparison of the ECO against the base, named as its own rebuild,
# must fail on all three files
rebuilt-same-negative:
	@mkdir -p $(REBUILT_DIR)/negative/route
	@for file in beamish_tph.def beamish_tph.v beamish_tph.gds; do ln -sf $(abspath $(BUILD))/eco/route/$$file $(REBUILT_DIR)/negative/route/$$file; done
	@if $(MAKE) --no-print-directory rebuilt-same REFERENCE=$(REBUILT_DIR)/negative RELEASED_FOLDERS=route \
			REBUILT_DIR=$(REBUILT_DIR)/negative/work > $(REBUILT_DIR)/negative.log 2>&1; then \
		echo "MISSED: the ECO passed as a rebuild of the base"; exit 1; \
	elif [ "$$(grep -c 'rebuilt-same: FAIL' $(REBUILT_DIR)/negative.log)" = 3 ]; then \
		grep 'rebuilt-same: FAIL' $(REBUILT_DIR)/negative.log | sed 's/^rebuilt-same: FAIL/caught:/'; \
	else echo "rebuilt-same-negative: not failed on all three files"; cat $(REBUILT_DIR)/negative.log; exit 1; fi
