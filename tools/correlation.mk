# Timing sessions of the correlation table, in laypnr (scripts/correlate.tcl)

CORR_THREADS ?= 2
CORR_TIME_LIMIT ?= 900

# correlation_session VIEW,MODE,CORNERS,NAME,MORE_ENVIRONMENT
define correlation_session
	KIT_DIR=$(KIT_DIR) CORR_VIEW=$(1) CORR_MODE=$(2) CORR_CORNERS="$(3)" CORR_ENDS=$(CORR_DIR)/ends.tsv \
	  CORR_OUT=$(CORR_DIR)/$(4).tsv $(5) \
	  timeout $(CORR_TIME_LIMIT) $(LAYPNR) -exit -no_splash -threads $(CORR_THREADS) scripts/correlate.tcl \
	  > $(CORR_DIR)/$(4).log 2>&1 || { tail -n 5 $(CORR_DIR)/$(4).log; echo "FAIL: session $(4)"; exit 1; }
	@tail -n 1 $(CORR_DIR)/$(4).log

endef

corr_slice_lib = $(if $(filter ss,$(1)),$(TOP_SLICE_LIB_SS),$(TOP_SLICE_LIB_FF))

# The slice's route stage with its own extraction, both corners in one session as in the stage;
# the top's ECO database as its sessions read it, one corner a session; and the flat design as
# flat timing reads it.
.PHONY: correlation-sessions
correlation-sessions: correlation-ends
	$(foreach mode,$(CORR_MODES),\
	  $(call correlation_session,slice,$(mode),ss ff,slice_$(mode),\
	    FLOW_OUT=$(CORR_DIR) FLOW_HOOK=$(FLOW_HOOK) CORR_DATABASE=$(SLICE_ROUTE) CORR_SPEF=$(CORR_SLICE_SPEF))\
	  $(foreach corner,ss ff,\
	    $(call correlation_session,top,$(mode),$(corner),top_$(corner)_$(mode),\
	      CORR_DATABASE=$(TOP_ECO) CORR_SPEF=$(TOP_ECO_SPEF) CORR_SLICE_LIB=$(call corr_slice_lib,$(corner)))\
	    $(call correlation_session,flat,$(mode),$(corner),flat_$(corner)_$(mode),\
	      CORR_TOP_NETLIST=$(FLAT_TOP_NETLIST) CORR_TOP_SPEF=$(call flat_top_spef,$(corner)) \
	      CORR_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) CORR_SLICE_SPEF=$(call flat_slice_spef,$(corner)))))
