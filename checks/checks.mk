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
