# Depth-stencil unit: kit, slice flow and checks
#
# Every stage reruns when the content of its inputs changes (scripts/stamp.sh), not their dates,
# so a fresh checkout over a kept build/ redoes nothing that is current.

BUILD := build
KIT_DIR := $(BUILD)/kit/asap7
KIT_MANIFEST := $(KIT_DIR)/MANIFEST
# The macro's power view for sign-off: its timing and leakage, without the kit's placeholder internal power
MACRO_POWER_LIB := $(BUILD)/kit/fakeregfile_64x64.power.lib

SLICE_DIR := $(BUILD)/slice
SLICE_DESIGN := designs/zs_slice.json
SLICE_FUNC_SDC := constraints/zs_slice.func.sdc
SLICE_SHIFT_SDC := constraints/zs_slice.shift.sdc
SLICE_PINS := flow/pins/zs_slice.pins
SLICE_NETLIST := $(SLICE_DIR)/synth/zs_slice.synth.v
SLICE_FLOORPLAN := $(SLICE_DIR)/floorplan/zs_slice.floorplan.odb
SLICE_PLACE := $(SLICE_DIR)/place/zs_slice.place.odb
SLICE_CTS := $(SLICE_DIR)/cts/zs_slice.cts.odb
SLICE_ROUTE := $(SLICE_DIR)/route/zs_slice.route.odb
SLICE_ROUTE_DEF := $(SLICE_DIR)/route/zs_slice.route.def
SLICE_GDS := $(SLICE_DIR)/gds/zs_slice.gds
SLICE_VIEWS := $(SLICE_DIR)/views/zs_slice.lef $(foreach corner,ss ff tt,$(SLICE_DIR)/views/zs_slice_$(corner).lib)

# RTL of the slice from its design file; simulation models of kit cells are left out
SLICE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' $(SLICE_DESIGN) 2>/dev/null)

OPENROAD ?= openroad

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci FORCE kit synth floorplan place cts route gds views check picture early \
  slice-synth slice-floorplan slice-place slice-cts slice-route slice-gds slice-views slice-check \
  slice-picture slice-early slice-signoff

# Results of every level; each level's include adds its own
ALL_RESULTS := slice-views slice-gds slice-check slice-picture

include tools/flow.mk
include $(filter-out tools/flow.mk,$(sort $(wildcard tools/*.mk)))
include $(sort $(wildcard scripts/*.mk))

all: $(ALL_RESULTS)

# Kit copy without the withdrawn macro
$(BUILD)/kit/stamp: FORCE
	@scripts/stamp.sh $@ scripts/tech_setup.sh

$(KIT_MANIFEST): $(BUILD)/kit/stamp
	bash scripts/tech_setup.sh $(KIT_DIR)

$(MACRO_POWER_LIB): $(KIT_MANIFEST) scripts/macro_power_view.py
	python3 scripts/macro_power_view.py $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib $@

kit: $(KIT_MANIFEST) $(MACRO_POWER_LIB)

# Slice stages
slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-place: $(SLICE_PLACE)
slice-cts: $(SLICE_CTS)
slice-route: $(SLICE_ROUTE)
slice-gds: $(SLICE_GDS)
slice-views: $(SLICE_VIEWS)

synth: slice-synth
floorplan: slice-floorplan
place: slice-place
cts: slice-cts
route: slice-route
gds: slice-gds
views: slice-views

# GDS of the routed slice with the kit's cell layouts
# The fakeregfile has no layout in the kit and stays an empty cell.
SLICE_GDS_LEFS := $(abspath $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(KIT_DIR)/lef/fakeregfile_64x64.lef)
SLICE_GDS_CELLS := $(foreach tag,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(SLICE_DIR)/stamps/gds: FORCE $(SLICE_ROUTE)
	@scripts/stamp.sh $@ $(SLICE_ROUTE_DEF) flow/common/gds.py $(KIT_MANIFEST)

$(SLICE_GDS): $(SLICE_DIR)/stamps/gds
	mkdir -p $(dir $@)
	klayout -zz -r flow/common/gds.py -rd def_file=$(SLICE_ROUTE_DEF) -rd top=zs_slice \
	  -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS)" -rd cells="$(SLICE_GDS_CELLS)" \
	  -rd empty='^fakeregfile_64x64$$' -rd withdrawn=fakeregfile_128x64 -rd out=$@ \
	  > $(SLICE_DIR)/gds/gds.log 2>&1 || { tail -n 20 $(SLICE_DIR)/gds/gds.log; exit 1; }

# Floorplan and scan targets on the placed slice
slice-check: $(SLICE_PLACE)
	KIT_DIR=$(KIT_DIR) CHECK_SETTINGS=flow/slice/settings.tcl CHECK_STAGE=floorplan \
	  CHECK_DEF=$(SLICE_DIR)/floorplan/zs_slice.floorplan.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
	KIT_DIR=$(KIT_DIR) CHECK_SETTINGS=flow/slice/settings.tcl CHECK_STAGE=place \
	  CHECK_DEF=$(SLICE_DIR)/place/zs_slice.place.def CHECK_CHAINS=$(SLICE_DIR)/place/zs_slice.chains \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check: slice-check

# The same targets on the routed slice and the routed top
# The layout and chain list can be set to other files, as the negative cases in tests/cases do.
.PHONY: slice-check-route top-check-route

SLICE_CHECK_DEF ?= $(SLICE_ROUTE_DEF)
SLICE_CHECK_CHAINS ?= $(SLICE_DIR)/place/zs_slice.chains
TOP_CHECK_DEF ?= $(TOP_ECO_DEF)
TOP_CHECK_CHAINS ?= $(TOP_DIR)/cts/zs_top.chains

slice-check-route: $(SLICE_ROUTE)
	KIT_DIR=$(KIT_DIR) CHECK_SETTINGS=flow/slice/settings.tcl CHECK_STAGE=route \
	  CHECK_DEF=$(SLICE_CHECK_DEF) CHECK_CHAINS=$(SLICE_CHECK_CHAINS) \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

top-check-route: $(TOP_ECO)
	KIT_DIR=$(KIT_DIR) CHECK_STAGE=route CHECK_DEF=$(TOP_CHECK_DEF) CHECK_SETTINGS=flow/top/settings.tcl \
	  CHECK_SLICE_LEF=$(TOP_SLICE_LEF) CHECK_CHAINS=$(TOP_CHECK_CHAINS) \
	  $(OPENROAD) -exit -no_splash scripts/check_top_floorplan.tcl

# The top's sign-off configuration holds the bump feed points that its floorplan writes.
.PHONY: top-bumps-check
TOP_BUMPS_CONFIG ?= signoff/zs_top.toml

top-bumps-check: $(TOP_FLOORPLAN)
	python3 scripts/check_bumps.py $(TOP_BUMPS_CONFIG) $(TOP_DIR)/floorplan/zs_top.bumps.toml

# Congestion picture of the placed slice, from the open router's own global route
$(SLICE_DIR)/stamps/picture: FORCE $(SLICE_PLACE)
	@scripts/stamp.sh $@ $(SLICE_DIR)/place/zs_slice.place.def flow/common/picture.tcl flow/slice/settings.tcl $(KIT_MANIFEST)

$(SLICE_DIR)/place/zs_slice.congestion.png: $(SLICE_DIR)/stamps/picture
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(SLICE_DIR)/place/zs_slice.place.def \
	  PICTURE_SETTINGS=flow/slice/settings.tcl PICTURE_IMAGE=$@ \
	  $(OPENROAD) -gui -no_splash -threads $(FLOW_THREADS) flow/common/picture.tcl \
	  > $(SLICE_DIR)/place/picture.log 2>&1 || { tail -n 20 $(SLICE_DIR)/place/picture.log; exit 1; }

slice-picture: $(SLICE_DIR)/place/zs_slice.congestion.png
picture: slice-picture

# Early sign-off of the placed slice
slice-early: $(SLICE_PLACE)
	signoff run signoff/zs_slice.toml --early $(SLICE_DIR)/place/zs_slice.place.def --out $(BUILD)/signoff/zs_slice.early

early: slice-early

# Sign-off of the routed slice
slice-signoff: $(SLICE_ROUTE) $(SLICE_GDS)
	signoff run signoff/zs_slice.toml --out $(SLICE_DIR)/signoff

ci:
	bash scripts/ci.sh

FORCE:

# The top's pictures as committed in runs/, scaled down to 420 pixels wide (ImageMagick), with no
# time stamps in the files
.PHONY: runs-pictures
runs-pictures: top-picture
	convert $(TOP_DIR)/place/zs_top.placement.png -resize 420x -strip -define png:exclude-chunks=date,time runs/top_route.png
	convert $(TOP_DIR)/place/zs_top.congestion.png -resize 420x -strip -define png:exclude-chunks=date,time runs/top_route_congestion.png

# The routed top's picture, as committed in runs/ and shown in the README
.PHONY: runs-routed-picture
runs-routed-picture: top-routed-picture
	convert $(TOP_DIR)/eco/zs_top.routed.png -resize 420x -strip -define png:exclude-chunks=date,time runs/top_eco.png
