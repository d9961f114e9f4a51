# Negative cases of the own checks (tests/cases): each check must fail on its bad input

# CASES names some of them; CASE_JOBS runs that many at a time; CASE_KEEP=1 keeps the bad inputs.
CASES ?=
CASE_JOBS ?= 1
CASE_KEEP ?=

.PHONY: own-check-cases

own-check-cases:
	CASE_JOBS=$(CASE_JOBS) CASE_KEEP=$(CASE_KEEP) bash scripts/own_check_cases.sh $(CASES)
