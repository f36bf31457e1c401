BENCH_DIR := build/bench
BENCH_TOP := bracken_mdp_tb
BENCH_PERIOD_NS := 0.952
BENCH_JOBS ?= 4
BENCH_TESTS := workload write_cadence alert_sweep credits_window ranks reset_core reset_axi \
               skew_clamp read_phases walk_alert read_backpressure registers

# Packages are read before the modules that import them
BENCH_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv)) $(wildcard tb/models/*.sv)
BENCH_SOURCES := $(shell cat tb/bench.f)

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) tb/bench.f
	poppy verilate --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR) $(BENCH_RTL) $(BENCH_SOURCES)

# Every run is attempted, and the target fails if any of them failed
.PHONY: bench
bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  if grep -q "BENCH FAIL" $(BENCH_DIR)/$$test.log || ! grep -q "^BENCH PASS$$" $(BENCH_DIR)/$$test.log; then \
	    echo "FAIL $$test ($(BENCH_DIR)/$$test.log)"; failed=1; \
	  else \
	    echo "PASS $$test"; \
	  fi; \
	done; \
	exit $$failed
