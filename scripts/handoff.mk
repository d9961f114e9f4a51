# Hand-off set for chip integration and its read-back checks
#
# These rules name the layout stages' files by path and never as prerequisites, so nothing here
# starts a layout stage, and a missing file stops them. They rerun on new content of what they
# read (scripts/stamp.sh).

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_THREADS ?= 1
# Sign-off run of the top whose timing facts the model is compared with
HANDOFF_SIGNOFF ?= $(TOP_DIR)/signoff
# Commit of the layout, when it differs from the checkout's (recorded in the manifest)
HANDOFF_LAYOUT_COMMIT ?=
HANDOFF_TOLERANCE_PS ?= 3

HANDOFF_CORNERS := ss ff tt
HANDOFF_TIMED_CORNERS := ss ff
PYTHON_EXE ?= python3

.PHONY: handoff handoff-views handoff-check handoff-check-timing handoff-check-abstract handoff-cases \
  handoff-case-timing handoff-case-abstract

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

# Timing read-back
# The top's Liberty model of each corner, as the one instance of a wrapper under the top's
# functional SDC, against the sign-off run's port slacks. Give MODEL_CORNER, MODEL_LIB and
# MODEL_OUT before it.
MODEL_SESSION = KIT_DIR=$(KIT_DIR) MODEL_LEF=$(TOP_DIR)/views/zs_top.lef MODEL_SDC=constraints/zs_top.func.sdc \
  $(OPENROAD) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/timing_model.tcl
# compare MODEL_TSV,CORNER
compare_ports = python3 scripts/compare_port_timing.py $(1) $(HANDOFF_WORK)/top/func_$(2).tsv \
  $(HANDOFF_SIGNOFF)/timing/func/$$(echo $(2) | tr a-z A-Z)/sta.tsv constraints/zs_top.func.sdc $(HANDOFF_TOLERANCE_PS)

handoff-check-timing: $(foreach corner,$(HANDOFF_TIMED_CORNERS),$(HANDOFF_WORK)/top/func_$(corner).tsv)
	@mkdir -p $(HANDOFF_WORK)/model
	@status=0; \
	for corner in $(HANDOFF_TIMED_CORNERS); do \
	  out=$(HANDOFF_WORK)/model/$$corner; \
	  echo "timing read-back: zs_top_$$corner.lib against the routed top, log in $$out.compare"; \
	  if MODEL_CORNER=$$corner MODEL_LIB=$(TOP_DIR)/views/zs_top_$$corner.lib MODEL_OUT=$$out.tsv \
	    MODEL_ARRIVALS=$(HANDOFF_WORK)/top/func_$$corner.tsv $(MODEL_SESSION) > $$out.log 2>&1; then \
	    $(call compare_ports,$$out.tsv,$$corner) > $$out.compare; \
	    test $$? -eq 0 || status=1; \
	    grep -v '^FAIL: port' $$out.compare; \
	    echo "$$(grep -c '^FAIL: port' $$out.compare) port failures listed in $$out.compare"; \
	  else \
	    tail -n 20 $$out.log; \
	    echo "FAIL: the model session of $$corner stopped"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Physical read-back
# Each level's LEF against its GDS, pin by pin, with the kit's KLayout layer map.
HANDOFF_LYT = $(KIT_DIR)/KLayout/asap7.lyt

handoff-check-abstract:
	@status=0; \
	for level in slice top; do \
	  $(PYTHON_EXE) scripts/check_abstract.py $(BUILD)/$$level/views/zs_$$level.lef $(BUILD)/$$level/gds/zs_$$level.gds \
	    $(HANDOFF_LYT) || status=1; \
	done; \
	exit $$status

# Bad views
# Each case derives a bad view from a built one by the recipe under tests/cases/ and passes only
# when the check fails on it with the line that the case names.
HANDOFF_CASES := $(HANDOFF_WORK)/cases

# The top's model fails the timing read-back on other ports too (runs/handoff.rst), so this
# case also holds the named line absent from the built model's comparison.
handoff-case-timing: $(HANDOFF_WORK)/top/func_ss.tsv
	@mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/timing_slow_output/make_bad.py $(TOP_DIR)/views/zs_top_ss.lib $(HANDOFF_CASES)/zs_top_ss.lib
	for view in built bad; do \
	  library=$(TOP_DIR)/views/zs_top_ss.lib; \
	  test $$view = built || library=$(HANDOFF_CASES)/zs_top_ss.lib; \
	  MODEL_CORNER=ss MODEL_LIB=$$library MODEL_OUT=$(HANDOFF_CASES)/timing_$$view.tsv \
	    MODEL_ARRIVALS=$(HANDOFF_WORK)/top/func_ss.tsv $(MODEL_SESSION) > $(HANDOFF_CASES)/timing_$$view.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_CASES)/timing_$$view.log; exit 1; }; \
	done
	@$(call compare_ports,$(HANDOFF_CASES)/timing_built.tsv,ss) > $(HANDOFF_CASES)/timing_built.compare; \
	  if grep -F -f tests/cases/timing_slow_output/expected $(HANDOFF_CASES)/timing_built.compare; then \
	    echo "case timing_slow_output: the built model already fails the named line"; exit 1; fi
	@$(call compare_ports,$(HANDOFF_CASES)/timing_bad.tsv,ss) > $(HANDOFF_CASES)/timing_bad.compare; \
	  status=$$?; grep -F -f tests/cases/timing_slow_output/expected $(HANDOFF_CASES)/timing_bad.compare \
	  && test $$status -eq 1 && echo "case timing_slow_output: the check fails as expected"

handoff-case-abstract:
	@mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/abstract_pin_moved/lef.sed $(SLICE_DIR)/views/zs_slice.lef > $(HANDOFF_CASES)/zs_slice.lef
	$(PYTHON_EXE) scripts/check_abstract.py $(HANDOFF_CASES)/zs_slice.lef $(SLICE_DIR)/gds/zs_slice.gds $(HANDOFF_LYT) \
	  > $(HANDOFF_CASES)/abstract.log; \
	  status=$$?; grep -F -f tests/cases/abstract_pin_moved/expected $(HANDOFF_CASES)/abstract.log \
	  && test $$status -eq 1 && echo "case abstract_pin_moved: the check fails as expected"

handoff-cases: handoff-case-timing handoff-case-abstract

handoff-check: handoff-check-timing handoff-check-abstract handoff-cases
