# Sign-off of both levels from a clean checkout

# RECORD=1 and RELEASE=1 give both sign-off runs --record and --release; SIGNOFF_DRY=1 prints
# the plan and runs nothing.
RECORD ?=
RELEASE ?=
SIGNOFF_DRY ?=

.PHONY: signoff

# The layout stages run at the thread counts that their content stamps hold.
signoff:
	FLOW_THREADS=$(FLOW_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) RECORD=$(RECORD) RELEASE=$(RELEASE) \
	  SIGNOFF_DRY=$(SIGNOFF_DRY) bash scripts/signoff.sh
