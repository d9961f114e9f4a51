# Equivalence of each level's last netlist with its RTL, in eqcheck

EQCHECK ?= eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_JOB := tools/equiv_job.yaml
EQUIV_THREADS ?= $(FLOW_THREADS)
# Wall-clock budget of one proof (s); eqcheck stops there with no answer, which fails.
EQUIV_BUDGET ?= 600
EQUIV_ONE_GATE := tests/cases/equiv_one_gate/one_gate.sed

# The slow corner's cell libraries, as synthesis reads them, and the macro's
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The whole RTL of the top, the slice's included, which the reference reads for its ports alone
EQUIV_TOP_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' designs/zs_top.json 2>/dev/null)

# The top's rules are read after this file, so its outputs are named by path.
EQUIV_SLICE_NETLIST := $(SLICE_DIR)/views/zs_slice.v
EQUIV_TOP_NETLIST := $(BUILD)/top/eco/zs_top.eco.v
EQUIV_TOP_SYNTH := $(BUILD)/top/synth/zs_top.synth.v
EQUIV_SLICE_LIB := $(SLICE_DIR)/views/zs_slice_ss.lib

.PHONY: equiv-slice equiv-top equiv-slice-one-gate equiv-top-one-gate equiv-slice-inputs equiv-top-inputs

# Each level's job
equiv-slice equiv-slice-one-gate: EQUIV_DESIGN := zs_slice
equiv-slice equiv-slice-one-gate: EQUIV_CLOCKS := 'clk'
equiv-slice equiv-slice-one-gate: EQUIV_CONTROL_RULE := on
equiv-slice equiv-slice-one-gate: EQUIV_HINTS :=
equiv-slice equiv-slice-one-gate: EQUIV_MORE_LIBS :=

# The top has two clocks, so the control rule is off and crossings go unchecked here.
equiv-top equiv-top-one-gate: EQUIV_DESIGN := zs_top
equiv-top equiv-top-one-gate: EQUIV_CLOCKS := 'clk', 'reg_clk'
equiv-top equiv-top-one-gate: EQUIV_CONTROL_RULE := off
equiv-top equiv-top-one-gate: EQUIV_HINTS := 'in/stages'
equiv-top equiv-top-one-gate: EQUIV_MORE_LIBS := $(EQUIV_SLICE_LIB)

# Reference and netlist copy: equiv_inputs LEVEL,DESIGN,NETLIST,REF_OPTIONS,RTL
# Both lose their scan outputs. The copy also loses fillers, taps and decaps, which have no pins.
define equiv_inputs
	@test -n "$(5)" || { echo "equivalence $(1): no RTL files"; exit 1; }
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(4) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(5) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	python3 scripts/equiv_netlist.py $(3) $(EQUIV_DIR)/$(1)/in/net.v --top $(2) --remove-port scan_out
endef

# Job file: equiv_job LEVEL,NAME,NETLIST
# eqcheck refuses a path through a symbolic link, so the libraries are named by their real paths.
define equiv_job
	@libs=""; \
	for lib in $(EQUIV_LIBS) $(EQUIV_MORE_LIBS); do \
	  real=$$(readlink -e $$lib) || { echo "equivalence $(1): no library $$lib"; exit 1; }; \
	  libs="$$libs$${libs:+, }'$$real'"; \
	done; \
	sed -e "s|@NETLIST@|$(3)|" -e "s|@DESIGN@|$(EQUIV_DESIGN)|g" -e "s|@LIBS@|$$libs|" \
	  -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE)|" -e "s|@HINTS@|$(EQUIV_HINTS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@REPORT@|$(2).json|" \
	  -e "s|@LOG@|$(2).log|" $(EQUIV_JOB) > $(EQUIV_DIR)/$(1)/$(2).yaml
endef

# Proof: equiv_run LEVEL,NAME,EXIT,VERDICT
# eqcheck runs in the real folder, with its inputs one folder below, and the run passes only on
# the exit status and verdict given. One that outlives its budget by five minutes is stopped.
define equiv_run
	@dir=$$(readlink -f $(EQUIV_DIR)/$(1)); \
	start=$$(date +%s); \
	(cd $$dir && exec timeout $$(($(EQUIV_BUDGET) + 300)) $(EQCHECK) --config $(2).yaml) > $$dir/$(2).out 2>&1; \
	status=$$?; \
	echo "equivalence $(1) ($(2)): exit $$status after $$(($$(date +%s) - start)) s, output in $$dir/$(2).out"; \
	test $$status -ne 124 || echo "FAIL: eqcheck gave no verdict within $(EQUIV_BUDGET) s and was stopped"; \
	grep -e 'Found difference' -e 'Verdict:' $$dir/$(2).out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'; \
	test ! -f $$dir/$(2).json || python3 tools/equiv_summary.py $$dir/$(2).json; \
	test $$status -eq $(3) && grep -q 'Verdict: $(4) (exit $(3))' $$dir/$(2).out
endef

# The slice against its RTL, with its 18 macros compared at their pins. The route stage writes no
# netlist; the views stage writes the routed database's (zs_slice.v), which the top's ECO and flat
# timing read.
equiv-slice-inputs: $(SLICE_DIR)/views/zs_slice.lef $(KIT_MANIFEST)
	$(call equiv_inputs,slice,zs_slice,$(EQUIV_SLICE_NETLIST),,$(SLICE_RTL))

# The top after its ECO against its RTL, with the eight slices as boxes by the slice's Liberty
# view, as the top's synthesis reads them. A box file would shadow that view, so the jobs name none.
#
# Without hints the search found no relation between the top's registers in 13 minutes. A second
# synthesis of the top therefore writes the stages from the RTL to the flow's netlist.
equiv-top-inputs: $(BUILD)/top/eco/zs_top.eco.odb $(EQUIV_TOP_SYNTH) $(EQUIV_SLICE_LIB) $(KIT_MANIFEST)
	$(call equiv_inputs,top,zs_top,$(EQUIV_TOP_NETLIST),--blackbox zs_slice,$(EQUIV_TOP_RTL))
	KIT_DIR=$(KIT_DIR) SYNTH_MACRO_LIBS=$(EQUIV_SLICE_LIB) EQUIV_STAGES=$(EQUIV_DIR)/top/in/stages \
	  $(GATESYN) tools/equiv_synth.tcl zs_top $(EQUIV_DIR)/top/synth $(TOP_FUNC_SDC) $(FLOW_THREADS) $(TOP_RTL) \
	  > $(EQUIV_DIR)/top/synth.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/top/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/top/synth/zs_top.synth.v $(EQUIV_TOP_SYNTH) \
	  || { echo "equivalence top: the stages' synthesis differs from $(EQUIV_TOP_SYNTH)"; exit 1; }
	@echo "equivalence top: the stages' synthesis gives $(EQUIV_TOP_SYNTH) byte for byte"

equiv-slice equiv-top: equiv-%: equiv-%-inputs
	$(call equiv_job,$*,pass,in/net.v)
	$(call equiv_run,$*,pass,0,EQUIVALENT)

# One gate changed on a functional path (tests/cases/equiv_one_gate); each run must find a difference.
equiv-slice-one-gate equiv-top-one-gate: equiv-%-one-gate: equiv-%-inputs
	mkdir -p $(EQUIV_DIR)/$*/one_gate
	sed -f $(EQUIV_ONE_GATE) $(EQUIV_DIR)/$*/in/net.v > $(EQUIV_DIR)/$*/one_gate/net.v
	@changed=$$(diff $(EQUIV_DIR)/$*/in/net.v $(EQUIV_DIR)/$*/one_gate/net.v | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "equivalence $*: $(EQUIV_ONE_GATE) changed $$changed lines, not one"; exit 1; }; \
	diff $(EQUIV_DIR)/$*/in/net.v $(EQUIV_DIR)/$*/one_gate/net.v | grep '^[<>]'
	$(call equiv_job,$*,one_gate,one_gate/net.v)
	$(call equiv_run,$*,one_gate,1,NOT-EQUIVALENT)
