# Flat timing of zs_top across the slice instances, in the layout tool

FLAT_DIR := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_TIME_LIMIT ?= 1800
FLAT_MODES ?= func shift
# Constraints of each mode, as zs_top.MODE.sdc, and the folder of each corner's reports; the
# negative cases in tests/cases point them elsewhere.
FLAT_SDC_DIR ?= constraints
FLAT_RESULTS ?= $(FLAT_DIR)
FLAT_TOP_NETLIST ?= $(TOP_DIR)/eco/zs_top.eco.v
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/views/zs_slice.v
# SPEF of one corner: $(call flat_top_spef,CORNER). The kit has one set of extraction rules, so
# the top's ECO stage writes one SPEF (OpenROAD's extraction of the routed wires) for every corner.
flat_top_spef ?= $(TOP_DIR)/eco/zs_top.extracted.spef
# The slice's routed DEF extracted as the top's is, in OpenROAD with the kit's via resistance;
# the slice's own views carry the layout tool's extraction, which reads less capacitance.
FLAT_SLICE_EXTRACTED := $(FLAT_DIR)/zs_slice.extracted.spef
flat_slice_spef ?= $(FLAT_SLICE_EXTRACTED)

$(FLAT_DIR)/stamps/slice_extract: FORCE $(BUILD)/slice/route/zs_slice.route.odb
	@scripts/stamp.sh $@ $(BUILD)/slice/route/zs_slice.route.def flow/common/extract.tcl $(KIT_MANIFEST) -- $(OPENROAD_VERSION)

$(FLAT_SLICE_EXTRACTED): $(FLAT_DIR)/stamps/slice_extract
	@mkdir -p $(FLAT_DIR)
	KIT_DIR=$(KIT_DIR) EXTRACT_DEF=$(BUILD)/slice/route/zs_slice.route.def EXTRACT_SPEF=$@ \
	  $(OPENROAD) -exit -no_splash -threads $(FLAT_THREADS) flow/common/extract.tcl > $(FLAT_DIR)/slice_extract.log 2>&1 \
	  || { tail -n 30 $(FLAT_DIR)/slice_extract.log; rm -f $@; exit 1; }

.PHONY: flat-timing flat-timing-ss flat-timing-ff

flat-timing: flat-timing-ss flat-timing-ff

# One session a corner and mode, because with ss and ff loaded together the timer mixes their
# clock latencies. Every mode runs even after one fails, and a run passes only on its last line.
# The top's rules are read after this file, so its routed database is named by path.
flat-timing-ss flat-timing-ff: flat-timing-%: $(BUILD)/top/eco/zs_top.eco.odb \
  $(SLICE_DIR)/views/zs_slice.lef $(SLICE_DIR)/views/zs_slice_%.lib $(FLAT_SLICE_EXTRACTED)
	@mkdir -p $(FLAT_RESULTS)/$*
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  log=$(FLAT_RESULTS)/$*/$$mode.log; \
	  echo "flat timing: $$mode mode at $*, log in $$log"; \
	  KIT_DIR=$(KIT_DIR) FLAT_CORNER=$* FLAT_MODE=$$mode FLAT_SDC=$(FLAT_SDC_DIR)/zs_top.$$mode.sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$*) \
	    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(call flat_slice_spef,$*) \
	    FLAT_OUT=$(FLAT_RESULTS)/$* \
	    timeout $(FLAT_TIME_LIMIT) $(LAYPNR) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	    > $$log 2>&1; \
	  result=$$?; \
	  test $$result -ne 124 || echo "FAIL: no result within $(FLAT_TIME_LIMIT) s"; \
	  test $$result -eq 0 || status=1; \
	  grep -E '^(NOTE|PASS|FAIL|FLAT TIMING)' $$log; \
	  tail -n 1 $$log | grep -q '^FLAT TIMING $* PASS' || status=1; \
	done; \
	exit $$status
