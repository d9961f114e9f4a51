# Scan shift simulation through every chain of the routed slice and top

# The simulator is called through Verilator's command line, so any simulator that takes it can be set here.
VERILATOR ?= verilator
SCAN_DIR := $(BUILD)/scan
SCAN_SHIFT := OPENROAD=$(OPENROAD) VERILATOR="$(VERILATOR)" python3 scripts/scan_shift.py --kit $(KIT_DIR)

SCAN_SLICE_DEF ?= $(SLICE_ROUTE_DEF)
SCAN_SLICE_CHAINS ?= $(SLICE_DIR)/place/zs_slice.chains
SCAN_SLICE_SDC ?= constraints/zs_slice.shift.sdc
SCAN_TOP_DEF ?= $(TOP_ECO_DEF)
# The top's chains are linked anew after its clock tree.
SCAN_TOP_CHAINS ?= $(TOP_DIR)/cts/zs_top.chains
SCAN_TOP_SDC ?= constraints/zs_top.shift.sdc

.PHONY: scan-shift-slice scan-shift-top

scan-shift-slice: $(SLICE_ROUTE)
	$(SCAN_SHIFT) --def $(SCAN_SLICE_DEF) --chains $(SCAN_SLICE_CHAINS) --sdc $(SCAN_SLICE_SDC) \
	  --out $(SCAN_DIR)/slice

# The top takes the slices' netlists from the slice's own layout. The slice's timing view gives
# the bus ports of the slice instances.
scan-shift-top: $(TOP_ECO) $(SLICE_ROUTE) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS)
	$(SCAN_SHIFT) --def $(SCAN_TOP_DEF) --chains $(SCAN_TOP_CHAINS) --sdc $(SCAN_TOP_SDC) \
	  --block-def $(SCAN_SLICE_DEF) --block-chains $(SCAN_SLICE_CHAINS) \
	  --block-lef $(TOP_SLICE_LEF) --block-lib $(TOP_SLICE_LIB_SS) --out $(SCAN_DIR)/top
