BENCH_DIR := build/bench
BENCH_RTL := rtl/bm_pkg.sv $(filter-out rtl/bm_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.v))
BENCH_TB := tb/burin_bm_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/burin_bm_tb
BENCH_PERIOD := +period_ns=0.943

# Runs as test:seed or test:seed:plusarg, one a plusargs entry of the design description, which allows twelve. A test
# field may list several tests separated by commas.
BENCH_RUNS := workload:1 stalls:2 quota:3 raw,short:4 reset_core:6 reset_ahb:7 reset_min:8 ahb:9 freehold:10 exhaust:11 \
  models:12 ahb_in_reset,starve,rx_share,half_rate,one_beat,last_free,free_after_reset:13:verilator+rand+reset+1

.PHONY: bench bench-build estimate

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module burin_bm_tb \
	  -j $(THREADS) --threads 1 --Mdir $(BENCH_DIR)/obj -o burin_bm_tb $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Verilator's own report after $finish starts with "- " and is not part of the verdict.
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; extra=$${rest#$$seed}; extra=$${extra#:}; \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) +test=$$test +seed=$$seed $${extra:++$$extra} $(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ',' | sed 's/,$$//'); \
	  printf '%-12s %6.2f s  %s  %s\n' $$test $$seconds "$$last" "$$figures"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: some runs failed"; exit 1; fi

estimate:
	python3 model/burin_bm_model.py --estimate
