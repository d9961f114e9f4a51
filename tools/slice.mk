# zs_slice: synthesis, floorplan, placement and views

SLICE_SCRIPTS := flow/slice/settings.tcl flow/common/kit.tcl flow/common/stage.tcl \
  flow/common/scan.tcl flow/common/pins.tcl flow/common/reports.tcl $(FLOW_HOOK)

# Synthesis
$(SLICE_DIR)/stamps/synth: FORCE $(KIT_MANIFEST)
	@scripts/stamp.sh $@ tools/synth.tcl $(SLICE_FUNC_SDC) /opt/signoff/sdc.tcl $(wildcard $(SLICE_DESIGN)) \
	  $(SLICE_RTL) $(KIT_MANIFEST) -- $(GATESYN_VERSION)

$(SLICE_NETLIST): $(SLICE_DIR)/stamps/synth
	@test -n "$(SLICE_RTL)" || { echo "no RTL files in $(SLICE_DESIGN)"; exit 1; }
	$(call synthesize,zs_slice,$(SLICE_DIR)/synth,$(SLICE_FUNC_SDC),$(SLICE_RTL),$(SLICE_DIR)/synth/synth.log)

# Floorplan
$(SLICE_DIR)/stamps/floorplan: FORCE $(SLICE_NETLIST)
	@scripts/stamp.sh $@ $(SLICE_NETLIST) flow/slice/floorplan.tcl flow/slice/pdn.tcl \
	  $(SLICE_PINS) $(SLICE_FUNC_SDC) $(SLICE_SCRIPTS) $(KIT_MANIFEST) -- $(LAYPNR_VERSION) $(FLOW_THREADS)

$(SLICE_FLOORPLAN): $(SLICE_DIR)/stamps/floorplan
	$(call layout,flow/slice/floorplan.tcl,$(SLICE_NETLIST),$(SLICE_DIR)/floorplan,$(SLICE_DIR)/floorplan/floorplan.log)

# Placement
$(SLICE_DIR)/stamps/place: FORCE $(SLICE_FLOORPLAN)
	@scripts/stamp.sh $@ $(SLICE_FLOORPLAN) flow/slice/place.tcl $(SLICE_FUNC_SDC) \
	  $(SLICE_SCRIPTS) $(KIT_MANIFEST) -- $(LAYPNR_VERSION) $(FLOW_THREADS)

$(SLICE_PLACE): $(SLICE_DIR)/stamps/place
	$(call layout,flow/slice/place.tcl,$(SLICE_FLOORPLAN),$(SLICE_DIR)/place,$(SLICE_DIR)/place/place.log)

# Clock tree and repair at both corners
$(SLICE_DIR)/stamps/cts: FORCE $(SLICE_PLACE)
	@scripts/stamp.sh $@ $(SLICE_PLACE) flow/slice/cts.tcl flow/common/clock.tcl $(SLICE_FUNC_SDC) \
	  /opt/signoff/sdc.tcl $(SLICE_SCRIPTS) $(KIT_MANIFEST) -- $(LAYPNR_VERSION) $(FLOW_THREADS)

$(SLICE_CTS): $(SLICE_DIR)/stamps/cts
	$(call layout,flow/slice/cts.tcl,$(SLICE_PLACE),$(SLICE_DIR)/cts,$(SLICE_DIR)/cts/cts.log)

# Global and detailed routing, fillers
# The detailed router takes most of the flow's time and runs on more threads.
ROUTE_THREADS ?= 8

$(SLICE_DIR)/stamps/route: FORCE $(SLICE_CTS)
	@scripts/stamp.sh $@ $(SLICE_CTS) flow/slice/route.tcl flow/slice/route_open.tcl flow/slice/route_shift.tcl flow/slice/route_fill.tcl \
	  flow/common/shift_paths.tcl flow/common/clock.tcl flow/common/vias.tcl $(FLOW_ROUTE_STEPS) $(FLOW_SIGNOFF_RC) $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) /opt/signoff/sdc.tcl \
	  $(SLICE_SCRIPTS) $(KIT_MANIFEST) -- $(LAYPNR_VERSION) $(OPENROAD_VERSION) $(ROUTE_THREADS)

$(SLICE_ROUTE): $(SLICE_DIR)/stamps/route
	$(call layout,flow/slice/route.tcl,$(SLICE_CTS),$(SLICE_DIR)/route,$(SLICE_DIR)/route/route.log,FLOW_ROUTE_STEPS=$(FLOW_ROUTE_STEPS) $(FLOW_SIGNOFF_RC_ENV),$(ROUTE_THREADS))
	$(call layout,flow/slice/route_shift.tcl,$(SLICE_DIR)/route/zs_slice.route_func.odb,$(SLICE_DIR)/route,$(SLICE_DIR)/route/route_shift.log,FLOW_ROUTE_STEPS=$(FLOW_ROUTE_STEPS) $(FLOW_SIGNOFF_RC_ENV),$(ROUTE_THREADS))
	$(call layout,flow/slice/route_fill.tcl,$(SLICE_DIR)/route/zs_slice.route_shift.odb,$(SLICE_DIR)/route,$(SLICE_DIR)/route/route_fill.log,$(FLOW_SIGNOFF_RC_ENV),$(ROUTE_THREADS))

$(SLICE_ROUTE_DEF): $(SLICE_ROUTE)

# Views for the top: the abstract, netlist and constraints, and a timing model and SPEF a corner,
# each in a session of its own
$(SLICE_DIR)/stamps/views: FORCE $(SLICE_ROUTE)
	@scripts/stamp.sh $@ $(SLICE_ROUTE) flow/slice/views.tcl scripts/abstract_pins.py scripts/abstract_supply.py $(SLICE_FUNC_SDC) /opt/signoff/sdc.tcl \
	  $(SLICE_SCRIPTS) $(KIT_MANIFEST) -- $(LAYPNR_VERSION)

# The abstract's pin layers are opened at the pin edges, so that the top's router can reach the pins.
# Its M6 supply stripes are written as pieces that each hold one crossing of the slice's own M5
# straps (0.216 um wide, pdn_m5_width in flow/slice/settings.tcl), where current enters them.
$(SLICE_DIR)/views/zs_slice.lef: $(SLICE_DIR)/stamps/views
	$(call layout,flow/slice/views.tcl,$(SLICE_ROUTE),$(SLICE_DIR)/views,$(SLICE_DIR)/views/abstract.log,FLOW_VIEW=abstract)
	python3 scripts/abstract_pins.py $@ $(SLICE_ROUTE_DEF) $(KIT_DIR)/lef/asap7_tech_1x_201209.lef 0.6 M4 M6 >> $(SLICE_DIR)/views/abstract.log \
	  || { tail -n 5 $(SLICE_DIR)/views/abstract.log; rm -f $@; exit 1; }
	python3 scripts/abstract_supply.py $@ $(SLICE_ROUTE_DEF) M6 M5 0.216 VDD VSS >> $(SLICE_DIR)/views/abstract.log \
	  || { tail -n 5 $(SLICE_DIR)/views/abstract.log; rm -f $@; exit 1; }

$(SLICE_DIR)/views/zs_slice_%.lib: $(SLICE_DIR)/stamps/views
	$(call layout,flow/slice/views.tcl,$(SLICE_ROUTE),$(SLICE_DIR)/views,$(SLICE_DIR)/views/$*.log,FLOW_VIEW=$* FLOW_SPEF=$(SLICE_DIR)/route/zs_slice.route.spef)
