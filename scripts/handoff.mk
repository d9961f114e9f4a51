# Hand-off set for chip integration
#
# These rules name the layout stages' files by path and never as prerequisites, so nothing here
# starts a layout stage, and a missing file stops them. They rerun on new content of what they
# read (scripts/stamp.sh).

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_THREADS ?= 1
# Commit of the layout, when it differs from the checkout's (recorded in the manifest)
HANDOFF_LAYOUT_COMMIT ?=

HANDOFF_CORNERS := ss ff tt

.PHONY: handoff handoff-views

# Sessions on the routed layouts
# One OpenROAD session a level, mode and corner reads the routed DEF and its SPEF under the
# mode's constraints, as the sign-off command does. It writes the port slacks, the clock arrivals
# and the constraints as the timer holds them.
# session LEVEL,MODE,CORNER,DEF,SPEF,LEFS,LIBS
define handoff_session
$(HANDOFF_WORK)/stamps/$(1)_$(2)_$(3): FORCE
	@scripts/stamp.sh $$@ $(4) $(5) $(6) $(7) constraints/zs_$(1).$(2).sdc /opt/signoff/sdc.tcl \
	  scripts/port_timing.tcl $(KIT_MANIFEST) -- $(OPENROAD_VERSION)

$(HANDOFF_WORK)/$(1)/$(2)_$(3).tsv: $(HANDOFF_WORK)/stamps/$(1)_$(2)_$(3)
	@mkdir -p $$(dir $$@)
	KIT_DIR=$(KIT_DIR) PORT_CORNER=$(3) PORT_DEF=$(4) PORT_SPEF=$(5) PORT_LEFS="$(6)" PORT_LIBS="$(7)" \
	  PORT_SDC=constraints/zs_$(1).$(2).sdc PORT_OUT=$$@.partial PORT_SDC_OUT=$(HANDOFF_WORK)/$(1)/$(2)_$(3).sdc \
	  $(OPENROAD) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/port_timing.tcl \
	  > $(HANDOFF_WORK)/$(1)/$(2)_$(3).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)/$(2)_$(3).log; exit 1; }
	mv $$@.partial $$@
endef

$(foreach corner,ss ff,$(eval $(call handoff_session,slice,func,$(corner),$(SLICE_ROUTE_DEF),$(SLICE_DIR)/views/zs_slice_$(corner).spef,\
  $(KIT_DIR)/lef/fakeregfile_64x64.lef,$(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib)))
$(eval $(call handoff_session,slice,shift,ss,$(SLICE_ROUTE_DEF),$(SLICE_DIR)/views/zs_slice_ss.spef,\
  $(KIT_DIR)/lef/fakeregfile_64x64.lef,$(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,top,func,$(corner),$(TOP_ECO_DEF),$(TOP_ECO_SPEF),\
  $(SLICE_DIR)/views/zs_slice.lef,$(SLICE_DIR)/views/zs_slice_$(corner).lib)))
$(eval $(call handoff_session,top,shift,ss,$(TOP_ECO_DEF),$(TOP_ECO_SPEF),$(SLICE_DIR)/views/zs_slice.lef,\
  $(SLICE_DIR)/views/zs_slice_ss.lib))

# Views that the layout stages do not write
# Constraints of each mode as the timer holds them on the routed layout at SS (the port budgets
# against the register nearest the mean clock arrival), and the top's SPEF, which its ECO stage
# extracts once for every corner.
HANDOFF_MODE_SDC := $(foreach level,slice top,$(foreach mode,func shift,$(BUILD)/$(level)/views/zs_$(level).$(mode).sdc))

$(BUILD)/slice/views/zs_slice.%.sdc: $(HANDOFF_WORK)/slice/%_ss.tsv
	cp $(HANDOFF_WORK)/slice/$*_ss.sdc $@

$(TOP_DIR)/views/zs_top.%.sdc: $(HANDOFF_WORK)/top/%_ss.tsv
	cp $(HANDOFF_WORK)/top/$*_ss.sdc $@

$(HANDOFF_WORK)/stamps/top_spef: FORCE
	@scripts/stamp.sh $@ $(TOP_ECO_SPEF)

$(TOP_DIR)/views/zs_top.spef: $(HANDOFF_WORK)/stamps/top_spef
	cp $(TOP_ECO_SPEF) $@

HANDOFF_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/top/func_$(corner).tsv) \
  $(foreach corner,ss ff,$(HANDOFF_WORK)/slice/func_$(corner).tsv)

handoff-views: $(HANDOFF_MODE_SDC) $(TOP_DIR)/views/zs_top.spef $(HANDOFF_ARRIVALS)

# The set
handoff: handoff-views
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --layout-commit "$(HANDOFF_LAYOUT_COMMIT)"
