# Synthesis and layout tools, shared by every level

GATESYN ?= gatesyn
LAYPNR ?= laypnr
FLOW_THREADS ?= 4

# Tool versions join every stage's content stamp, so a new tool reruns the stages.
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -n 1 | tr ' ' '_')
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -n 1 | tr ' ' '_')
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null | head -n 1 | tr ' ' '_')

# Settings of the layout tool's own, sourced by each layout stage
FLOW_HOOK := tools/laypnr_hooks.tcl
# laypnr's own steps in the route stages
FLOW_ROUTE_STEPS := tools/laypnr_route.tcl
# The route stages' last repair reads OpenROAD's extraction of the layout, which sign-off runs.
FLOW_SIGNOFF_RC := flow/common/signoff_rc.tcl flow/common/extract.tcl
FLOW_SIGNOFF_RC_ENV = FLOW_EXTRACTOR=$(OPENROAD) FLOW_EXTRACT_THREADS=$(ROUTE_THREADS)
# laypnr's own steps for edits on the routed top, in its ECO stage
FLOW_ECO_STEPS := tools/laypnr_eco.tcl

# Each stage holds a lock on its folder, so that two make runs in one build folder take turns
# instead of writing the same files at once.

# synthesize TOP,OUT_DIR,SDC,FILES,LOG
define synthesize
	mkdir -p $(2)
	KIT_DIR=$(KIT_DIR) flock $(2)/.lock -c '$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(FLOW_THREADS) $(4) > $(5) 2>&1' \
	  || { tail -n 30 $(5); exit 1; }
endef

# layout SCRIPT,IN,OUT_DIR,LOG[,MORE_ENVIRONMENT[,THREADS]]
define layout
	mkdir -p $(3)
	KIT_DIR=$(KIT_DIR) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_HOOK=$(FLOW_HOOK) $(5) \
	  flock $(3)/.lock -c '$(LAYPNR) -exit -no_splash -threads $(or $(6),$(FLOW_THREADS)) $(1) > $(4) 2>&1' \
	  || { tail -n 30 $(4); exit 1; }
endef
