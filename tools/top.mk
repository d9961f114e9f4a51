# zs_top: synthesis, floorplan and placement, with the slices as hardened blocks

TOP_DIR := $(BUILD)/top
TOP_DESIGN := designs/zs_top.json
TOP_FUNC_SDC := constraints/zs_top.func.sdc
TOP_PINS := flow/pins/zs_top.pins
TOP_NETLIST := $(TOP_DIR)/synth/zs_top.synth.v
TOP_FLOORPLAN := $(TOP_DIR)/floorplan/zs_top.floorplan.odb
TOP_PLACE := $(TOP_DIR)/place/zs_top.place.odb
TOP_PLACE_DEF := $(TOP_DIR)/place/zs_top.place.def

# Slice views from the slice's own flow
TOP_SLICE_LEF ?= $(SLICE_DIR)/views/zs_slice.lef
TOP_SLICE_LIB_SS ?= $(SLICE_DIR)/views/zs_slice_ss.lib
TOP_SLICE_LIB_FF ?= $(SLICE_DIR)/views/zs_slice_ff.lib
TOP_SLICE_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)

# RTL of the top from its design file, without the slice, which synthesis takes as a black box
# by its Liberty view, and without simulation models of kit cells
TOP_RTL ?= $(filter-out rtl/zs_slice% rtl/zs_sram%,$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' $(TOP_DESIGN) 2>/dev/null))

TOP_SCRIPTS := flow/top/settings.tcl flow/common/kit.tcl flow/common/stage.tcl \
  flow/common/scan.tcl flow/common/pins.tcl flow/common/reports.tcl $(FLOW_HOOK)
TOP_LAYOUT_VIEWS := SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF)

.PHONY: top-synth top-floorplan top-place top-check top-picture top-early top-cts top-route top-eco top-gds top-views top-signoff \
  top-routed-picture

# Synthesis
$(TOP_DIR)/stamps/synth: FORCE $(KIT_MANIFEST) $(TOP_SLICE_LIB_SS)
	@scripts/stamp.sh $@ tools/synth.tcl $(TOP_FUNC_SDC) /opt/signoff/sdc.tcl $(TOP_DESIGN) \
	  $(TOP_RTL) $(TOP_SLICE_LIB_SS) $(KIT_MANIFEST) -- $(GATESYN_VERSION)

$(TOP_NETLIST): export SYNTH_MACRO_LIBS := $(TOP_SLICE_LIB_SS)
$(TOP_NETLIST): $(TOP_DIR)/stamps/synth
	@test -n "$(TOP_RTL)" || { echo "no RTL files in $(TOP_DESIGN)"; exit 1; }
	$(call synthesize,zs_top,$(TOP_DIR)/synth,$(TOP_FUNC_SDC),$(TOP_RTL),$(TOP_DIR)/synth/synth.log)

# Floorplan
$(TOP_DIR)/stamps/floorplan: FORCE $(TOP_NETLIST) $(TOP_SLICE_VIEWS)
	@scripts/stamp.sh $@ $(TOP_NETLIST) flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_PINS) \
	  $(TOP_FUNC_SDC) $(TOP_SCRIPTS) $(TOP_SLICE_VIEWS) $(KIT_MANIFEST) -- $(LAYPNR_VERSION) $(FLOW_THREADS)

$(TOP_FLOORPLAN): $(TOP_DIR)/stamps/floorplan
	$(call layout,flow/top/floorplan.tcl,$(TOP_NETLIST),$(TOP_DIR)/floorplan,$(TOP_DIR)/floorplan/floorplan.log,$(TOP_LAYOUT_VIEWS))

# Placement
$(TOP_DIR)/stamps/place: FORCE $(TOP_FLOORPLAN)
	@scripts/stamp.sh $@ $(TOP_FLOORPLAN) flow/top/place.tcl flow/top/scan.tcl $(TOP_FUNC_SDC) \
	  $(TOP_SCRIPTS) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) $(KIT_MANIFEST) -- $(LAYPNR_VERSION) $(FLOW_THREADS)

$(TOP_PLACE): $(TOP_DIR)/stamps/place
	$(call layout,flow/top/place.tcl,$(TOP_FLOORPLAN),$(TOP_DIR)/place,$(TOP_DIR)/place/place.log,$(TOP_LAYOUT_VIEWS))

# Clock trees and repair at both corners
TOP_CTS := $(TOP_DIR)/cts/zs_top.cts.odb
TOP_ROUTE := $(TOP_DIR)/route/zs_top.route.odb
TOP_ROUTE_DEF := $(TOP_DIR)/route/zs_top.route.def
TOP_GDS := $(TOP_DIR)/gds/zs_top.gds

$(TOP_DIR)/stamps/cts: FORCE $(TOP_PLACE)
	@scripts/stamp.sh $@ $(TOP_PLACE) flow/top/cts.tcl flow/top/scan.tcl flow/common/clock.tcl $(TOP_FUNC_SDC) \
	  /opt/signoff/sdc.tcl $(TOP_SCRIPTS) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) $(KIT_MANIFEST) \
	  -- $(LAYPNR_VERSION) $(FLOW_THREADS)

$(TOP_CTS): $(TOP_DIR)/stamps/cts
	$(call layout,flow/top/cts.tcl,$(TOP_PLACE),$(TOP_DIR)/cts,$(TOP_DIR)/cts/cts.log,$(TOP_LAYOUT_VIEWS))

# Global and detailed routing, fillers, the routed netlist and its parasitics
$(TOP_DIR)/stamps/route: FORCE $(TOP_CTS)
	@scripts/stamp.sh $@ $(TOP_CTS) flow/top/route.tcl flow/top/route_open.tcl flow/top/route_shift.tcl flow/top/route_fill.tcl \
	  flow/common/shift_paths.tcl flow/common/clock.tcl $(FLOW_ROUTE_STEPS) $(FLOW_SIGNOFF_RC) $(TOP_FUNC_SDC) constraints/zs_top.shift.sdc \
	  /opt/signoff/sdc.tcl $(TOP_SCRIPTS) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) $(TOP_SLICE_LEF) $(KIT_MANIFEST) \
	  -- $(LAYPNR_VERSION) $(OPENROAD_VERSION) $(ROUTE_THREADS)

$(TOP_ROUTE): $(TOP_DIR)/stamps/route
	$(call layout,flow/top/route.tcl,$(TOP_CTS),$(TOP_DIR)/route,$(TOP_DIR)/route/route.log,$(TOP_LAYOUT_VIEWS) FLOW_ROUTE_STEPS=$(FLOW_ROUTE_STEPS) $(FLOW_SIGNOFF_RC_ENV) FLOW_EXTRACT_LEFS=$(TOP_SLICE_LEF),$(ROUTE_THREADS))
	$(call layout,flow/top/route_shift.tcl,$(TOP_DIR)/route/zs_top.route_func.odb,$(TOP_DIR)/route,$(TOP_DIR)/route/route_shift.log,$(TOP_LAYOUT_VIEWS) FLOW_ROUTE_STEPS=$(FLOW_ROUTE_STEPS) $(FLOW_SIGNOFF_RC_ENV) FLOW_EXTRACT_LEFS=$(TOP_SLICE_LEF),$(ROUTE_THREADS))
	$(call layout,flow/top/route_fill.tcl,$(TOP_DIR)/route/zs_top.route_shift.odb,$(TOP_DIR)/route,$(TOP_DIR)/route/route_fill.log,$(TOP_LAYOUT_VIEWS) $(FLOW_SIGNOFF_RC_ENV) FLOW_EXTRACT_LEFS=$(TOP_SLICE_LEF),$(ROUTE_THREADS))

$(TOP_ROUTE_DEF): $(TOP_ROUTE)

# ECO on the routed top: threshold swaps on the cells of late paths, which keep every wire, then
# slower twins and, where those do not suffice, delay buffers with incremental routing for hold
# in the flat design. The routed DEF is extracted in OpenROAD with the kit's via resistance, and
# the ECO's DEF again once its last routing is done (same SPEF file, which the check steps, the
# views and flat timing read). Each step of the ECO is a session of one corner and one mode
# (flow/top/eco.tcl).
TOP_ECO := $(TOP_DIR)/eco/zs_top.eco.odb
TOP_ECO_DEF := $(TOP_DIR)/eco/zs_top.eco.def
TOP_ECO_NETLIST := $(TOP_DIR)/eco/zs_top.eco.v
TOP_ECO_SPEF := $(TOP_DIR)/eco/zs_top.extracted.spef
TOP_ECO_VIEWS := $(TOP_LAYOUT_VIEWS) FLOW_SPEF=$(TOP_ECO_SPEF) FLOW_ECO_STEPS=$(FLOW_ECO_STEPS)

# The flat steps read the slice's routed netlist and its OpenROAD extraction, as flat timing does.
TOP_ECO_FLAT := FLOW_FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLOW_FLAT_SLICE_SPEF=$(FLAT_SLICE_EXTRACTED)

$(TOP_DIR)/stamps/eco: FORCE $(TOP_ROUTE) $(FLAT_SLICE_EXTRACTED)
	@scripts/stamp.sh $@ $(TOP_ROUTE) $(TOP_ROUTE_DEF) flow/top/eco.tcl scripts/flat_reference.tcl $(FLOW_ECO_STEPS) flow/common/extract.tcl $(TOP_FUNC_SDC) \
	  constraints/zs_top.shift.sdc /opt/signoff/sdc.tcl $(TOP_SCRIPTS) $(TOP_SLICE_VIEWS) $(KIT_MANIFEST) \
	  $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_EXTRACTED) -- $(LAYPNR_VERSION) $(OPENROAD_VERSION) $(FLOW_THREADS) $(ROUTE_THREADS)

$(TOP_ECO): $(TOP_DIR)/stamps/eco
	mkdir -p $(TOP_DIR)/eco
	KIT_DIR=$(KIT_DIR) EXTRACT_DEF=$(TOP_ROUTE_DEF) EXTRACT_LEFS=$(TOP_SLICE_LEF) EXTRACT_SPEF=$(TOP_ECO_SPEF) \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/common/extract.tcl > $(TOP_DIR)/eco/extract.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/eco/extract.log; exit 1; }
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/setup.log,$(TOP_ECO_VIEWS) FLOW_ECO_STEP=setup)
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/hold_func.log,$(TOP_ECO_VIEWS) FLOW_ECO_STEP=hold_func)
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/hold_shift.log,$(TOP_ECO_VIEWS) FLOW_ECO_STEP=hold_shift)
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/flat_ends_1.log,$(TOP_ECO_VIEWS) $(TOP_ECO_FLAT) FLOW_ECO_STEP=flat_ends FLOW_ECO_ROUND=1)
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/flat_swaps_1.log,$(TOP_ECO_VIEWS) FLOW_ECO_STEP=flat_swaps FLOW_ECO_ROUND=1)
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/flat_ends_2.log,$(TOP_ECO_VIEWS) $(TOP_ECO_FLAT) FLOW_ECO_STEP=flat_ends FLOW_ECO_ROUND=2)
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/flat_delay_2.log,$(TOP_ECO_VIEWS) FLOW_ECO_STEP=flat_delay FLOW_ECO_ROUND=2,$(ROUTE_THREADS))
	KIT_DIR=$(KIT_DIR) EXTRACT_DEF=$(TOP_ECO_DEF) EXTRACT_LEFS=$(TOP_SLICE_LEF) EXTRACT_SPEF=$(TOP_ECO_SPEF) \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/common/extract.tcl > $(TOP_DIR)/eco/extract_eco.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/eco/extract_eco.log; exit 1; }
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/check_func.log,$(TOP_ECO_VIEWS) FLOW_ECO_STEP=check_func)
	$(call layout,flow/top/eco.tcl,$(TOP_ROUTE),$(TOP_DIR)/eco,$(TOP_DIR)/eco/check_shift.log,$(TOP_ECO_VIEWS) FLOW_ECO_STEP=check_shift)

$(TOP_ECO_DEF) $(TOP_ECO_NETLIST): $(TOP_ECO)

# GDS of the routed top after its ECO, with the kit's cell layouts and the slice's own GDS
TOP_GDS_LEFS = $(SLICE_GDS_LEFS) $(abspath $(TOP_SLICE_LEF))

$(TOP_DIR)/stamps/gds: FORCE $(TOP_ECO) $(SLICE_GDS)
	@scripts/stamp.sh $@ $(TOP_ECO_DEF) $(SLICE_GDS) $(TOP_SLICE_LEF) flow/common/gds.py $(KIT_MANIFEST)

$(TOP_GDS): $(TOP_DIR)/stamps/gds
	mkdir -p $(dir $@)
	klayout -zz -r flow/common/gds.py -rd def_file=$(TOP_ECO_DEF) -rd top=zs_top \
	  -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(SLICE_GDS_CELLS)" -rd blocks="$(SLICE_GDS)" \
	  -rd empty='^fakeregfile_64x64$$' -rd withdrawn=fakeregfile_128x64 -rd out=$@ \
	  > $(TOP_DIR)/gds/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/gds/gds.log; exit 1; }

# Hand-off views: the abstract, netlist and constraints, and a timing model a corner, each in a
# session of its own. The abstract's pin layers are opened at the pin edges.
TOP_VIEWS := $(TOP_DIR)/views/zs_top.lef $(foreach corner,ss ff tt,$(TOP_DIR)/views/zs_top_$(corner).lib)
TOP_VIEW_LIBS := $(TOP_LAYOUT_VIEWS) SLICE_LIB_TT=$(SLICE_DIR)/views/zs_slice_tt.lib FLOW_SPEF=$(TOP_ECO_SPEF)

$(TOP_DIR)/stamps/views: FORCE $(TOP_ECO) $(SLICE_DIR)/views/zs_slice_tt.lib
	@scripts/stamp.sh $@ $(TOP_ECO) flow/top/views.tcl scripts/abstract_pins.py $(TOP_FUNC_SDC) /opt/signoff/sdc.tcl \
	  $(TOP_SCRIPTS) $(TOP_SLICE_VIEWS) $(SLICE_DIR)/views/zs_slice_tt.lib $(KIT_MANIFEST) -- $(LAYPNR_VERSION)

$(TOP_DIR)/views/zs_top.lef: $(TOP_DIR)/stamps/views
	$(call layout,flow/top/views.tcl,$(TOP_ECO),$(TOP_DIR)/views,$(TOP_DIR)/views/abstract.log,$(TOP_VIEW_LIBS) FLOW_VIEW=abstract)
	python3 scripts/abstract_pins.py $@ $(TOP_ECO_DEF) $(KIT_DIR)/lef/asap7_tech_1x_201209.lef 0.6 M4:west,east M6:west,east M5:north M7:north \
	  >> $(TOP_DIR)/views/abstract.log || { tail -n 5 $(TOP_DIR)/views/abstract.log; rm -f $@; exit 1; }

$(TOP_DIR)/views/zs_top_%.lib: $(TOP_DIR)/stamps/views
	$(call layout,flow/top/views.tcl,$(TOP_ECO),$(TOP_DIR)/views,$(TOP_DIR)/views/$*.log,$(TOP_VIEW_LIBS) FLOW_VIEW=$*)

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)
top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-eco: $(TOP_ECO)
top-gds: $(TOP_GDS)
top-views: $(TOP_VIEWS)

# Sign-off of the routed top; the slice's own run comes first
top-signoff: $(TOP_ECO) $(TOP_GDS)
	signoff run signoff/zs_top.toml --out $(TOP_DIR)/signoff

# Early sign-off of the placed top
top-early: $(TOP_PLACE)
	signoff run signoff/zs_top.toml --early $(TOP_PLACE_DEF) --out $(BUILD)/signoff/zs_top.early

# Floorplan and scan targets on the placed top
top-check: $(TOP_PLACE)
	KIT_DIR=$(KIT_DIR) CHECK_STAGE=place CHECK_DEF=$(TOP_PLACE_DEF) CHECK_SETTINGS=flow/top/settings.tcl \
	  CHECK_SLICE_LEF=$(TOP_SLICE_LEF) CHECK_CHAINS=$(TOP_DIR)/place/zs_top.chains \
	  $(OPENROAD) -exit -no_splash scripts/check_top_floorplan.tcl

# Placement and congestion pictures of the placed top, from the open router's own global route
$(TOP_DIR)/place/zs_top.congestion.png: $(TOP_PLACE) flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(TOP_PLACE_DEF) PICTURE_SETTINGS=flow/top/settings.tcl \
	  PICTURE_SLICE_LEF=$(TOP_SLICE_LEF) PICTURE_PLACEMENT=$(TOP_DIR)/place/zs_top.placement.png PICTURE_CONGESTION=$@ \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/top/picture.tcl \
	  > $(TOP_DIR)/place/picture.log 2>&1 || { tail -n 20 $(TOP_DIR)/place/picture.log; exit 1; }

top-picture: $(TOP_DIR)/place/zs_top.congestion.png

# Picture of the routed top after its ECO (runs/top_eco.png is a copy)
$(TOP_DIR)/eco/zs_top.routed.png: $(TOP_ECO) flow/top/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(TOP_ECO_DEF) PICTURE_SLICE_LEF=$(TOP_SLICE_LEF) \
	  PICTURE_IMAGE=$@ $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/top/routed_picture.tcl \
	  > $(TOP_DIR)/eco/routed_picture.log 2>&1 || { tail -n 20 $(TOP_DIR)/eco/routed_picture.log; exit 1; }

top-routed-picture: $(TOP_DIR)/eco/zs_top.routed.png

ALL_RESULTS += top-check top-picture top-gds top-views top-routed-picture
synth: top-synth
floorplan: top-floorplan
place: top-place
check: top-check
picture: top-picture
early: top-early
