# Simulation of zs_top: the testbench in Verilator, the four-state reset run in Poppy

TB_BUILD ?= build/tb
TB_THREADS ?= 4
TB_PERIOD_NS ?= 0.69
TB_X_SEED ?= 1

TB_RTL := rtl/zs_pkg.sv $(filter-out rtl/zs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_SIM_MODELS := sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv
TB_SOURCES := $(TB_RTL) $(TB_SIM_MODELS) model/zs_ref_pkg.sv tb/zs_top_tb.sv

# One entry per run, plusargs joined by commas
TB_RUNS ?= test=workload test=forward test=functions test=tiles test=order test=registers \
	test=reset_core test=reset_reg test=reset_both test=random,seed=1 \
	test=random,seed=2 test=random,seed=3

TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--build-jobs $(TB_THREADS)

$(TB_BUILD)/bench/Vzs_top_tb: $(TB_SOURCES)
	mkdir -p $(TB_BUILD)/bench
	$(TB_VERILATOR) --top-module zs_top_tb -Mdir $(TB_BUILD)/bench -o Vzs_top_tb $(TB_SOURCES) \
		> $(TB_BUILD)/bench/build.log 2>&1 || { tail -40 $(TB_BUILD)/bench/build.log; exit 1; }

# Every run must end in BENCH PASS, ahead of the simulator's closing lines;
# a crash, time-out or missing verdict fails it
.PHONY: sim-bench
sim-bench: $(TB_BUILD)/bench/Vzs_top_tb
	mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(TB_BUILD)/logs/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $(TB_BUILD)/bench/Vzs_top_tb $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "pass  %-24s %6d ms\n" $$run $$ms; \
	  else \
	    printf "FAIL  %-24s %6d ms  (exit %d, see %s)\n" $$run $$ms $$status $$log; \
	    failed=1; \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done; \
	exit $$failed

# Model against hand-worked cases
$(TB_BUILD)/model/Vzs_ref_check_tb: rtl/zs_pkg.sv model/zs_ref_pkg.sv tb/zs_ref_check_tb.sv
	mkdir -p $(TB_BUILD)/model
	$(TB_VERILATOR) --top-module zs_ref_check_tb -Mdir $(TB_BUILD)/model -o Vzs_ref_check_tb $^ \
		> $(TB_BUILD)/model/build.log 2>&1 || { tail -40 $(TB_BUILD)/model/build.log; exit 1; }

.PHONY: sim-model
sim-model: $(TB_BUILD)/model/Vzs_ref_check_tb
	$< | tee $(TB_BUILD)/model/run.log
	test "$$(grep -v '^- ' $(TB_BUILD)/model/run.log | tail -n 1)" = "BENCH PASS"

# Four-state run from an unknown start
.PHONY: sim-reset-x
sim-reset-x:
	mkdir -p $(TB_BUILD)/reset_x
	printf "%s\n" $(TB_RTL) $(TB_SIM_MODELS) tb/zs_reset_x_tb.sv > $(TB_BUILD)/reset_x/files.f
	poppy sim -f $(TB_BUILD)/reset_x/files.f --top zs_reset_x_tb --seed $(TB_X_SEED) \
		--threads $(TB_THREADS) > $(TB_BUILD)/reset_x/run.log 2>&1; \
	status=$$?; \
	tail -n 20 $(TB_BUILD)/reset_x/run.log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(TB_BUILD)/reset_x/run.log \
		&& ! grep -q "BENCH FAIL" $(TB_BUILD)/reset_x/run.log
