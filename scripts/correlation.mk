# Timing correlation of the flow, the sign-off command and flat timing, on the outputs as they stand

CORR_DIR := $(BUILD)/correlation
CORR_MODES ?= func shift
CORR_COUNT ?= 20
# Largest difference in ps: flow against sign-off, and flat timing against the top read with
# the slices' timing views on paths through a slice pin
CORR_FLOW_TOLERANCE ?= 2
CORR_FLAT_TOLERANCE ?= 3
# REPORT_ONLY=1 writes the tables and returns 0 whatever the differences. An end missing
# from a source still fails.
REPORT_ONLY ?= 0
# The flow's last timing view of the slice reads the route stage's own extraction.
CORR_SLICE_SPEF ?= $(SLICE_DIR)/route/zs_slice.route.spef
CORR_SIGNOFF := slice=$(SLICE_DIR)/signoff/timing top=$(TOP_DIR)/signoff/timing
CORR_RESULTS := $(foreach mode,$(CORR_MODES),$(CORR_DIR)/slice_$(mode).tsv \
  $(foreach corner,ss ff,$(CORR_DIR)/top_$(corner)_$(mode).tsv $(CORR_DIR)/flat_$(corner)_$(mode).tsv))
CORR_TABLE := python3 scripts/correlate.py table --ends $(CORR_DIR)/ends.tsv \
  --flow-tolerance $(CORR_FLOW_TOLERANCE) --flat-tolerance $(CORR_FLAT_TOLERANCE)

.PHONY: correlation correlation-ends correlation-check-missing

# The worst ends of each kind, level and mode, chosen from the sign-off command's own reports.
# Nothing here starts a layout stage or a sign-off run, so both must have run first.
correlation-ends:
	rm -rf $(CORR_DIR)
	mkdir -p $(CORR_DIR)
	python3 scripts/correlate.py ends --out $(CORR_DIR)/ends.tsv --count $(CORR_COUNT) --modes "$(CORR_MODES)" $(CORR_SIGNOFF)

# The timing sessions (correlation-sessions) are in the layout tool's rules.
correlation: correlation-sessions
	$(CORR_TABLE) --out $(CORR_DIR) $(if $(filter 1,$(REPORT_ONLY)),--report-only) $(CORR_RESULTS)

# Negative case: one end of flat timing is given no path, and the table must refuse it
# (tests/cases/correlation_missing_end.rst).
correlation-check-missing:
	rm -rf $(CORR_DIR)/missing
	mkdir -p $(CORR_DIR)/missing
	cp $(CORR_RESULTS) $(CORR_DIR)/missing/
	sed -f tests/cases/correlation_missing_end.sed $(CORR_DIR)/flat_ff_func.tsv > $(CORR_DIR)/missing/flat_ff_func.tsv
	! cmp -s $(CORR_DIR)/flat_ff_func.tsv $(CORR_DIR)/missing/flat_ff_func.tsv
	@$(CORR_TABLE) --out $(CORR_DIR)/missing --report-only $(addprefix $(CORR_DIR)/missing/,$(notdir $(CORR_RESULTS))) \
	  > $(CORR_DIR)/missing/table.log; \
	status=$$?; cat $(CORR_DIR)/missing/table.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: top .* (hold, ff, func): missing in flat timing$$' $(CORR_DIR)/missing/table.log \
	  && ! test -e $(CORR_DIR)/missing/top.csv; then \
	  echo "PASS: the table refuses an end without a flat path"; \
	else \
	  echo "FAIL: the table took an end without a flat path (exit $$status)"; exit 1; \
	fi
