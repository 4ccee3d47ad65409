# Burin-BM build: RTL checks, models, bench, flow per level and sign-off.

THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all rtl xcheck xcheck-negative ahb-reset-race ahb-reset-race-negative model estimate bench synth floorplan place views ci ci-function ci-early ci-flow signoff own-checks own-checks-negative clean
.DELETE_ON_ERROR:

all: bench place

# RTL
RTL_TOP := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

rtl:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Irtl $(RTL_TOP) rtl/macros/*.v --top-module burin_bm

# FOUR-STATE RESET CHECK
# Icarus starts every register unknown; after each reset no control output may stay unknown.
XCHECK_DIR := build/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/sim -Irtl $(RTL_TOP) rtl/macros/*.v tb/xcheck_tb.sv 2> $(XCHECK_DIR)/build.log
	vvp -n $(XCHECK_DIR)/sim | tee $(XCHECK_DIR)/run.log
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/run.log

# The same check on a copy with one reset removed must fail.
xcheck-negative:
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad && cp -r rtl $(XCHECK_DIR)/bad/
	cd $(XCHECK_DIR)/bad && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_state_without_reset.patch
	cd $(XCHECK_DIR)/bad && iverilog -g2012 -o sim -Irtl $(RTL_TOP) rtl/macros/*.v $(CURDIR)/tb/xcheck_tb.sv 2> build.log
	vvp -n $(XCHECK_DIR)/bad/sim | tee $(XCHECK_DIR)/bad/run.log
	@grep -q "^XCHECK FAIL" $(XCHECK_DIR)/bad/run.log

# AHB SLAVE RESETS AT GATE LEVEL
# The slave and the reset crossing in front of the core side, synthesized with the flow's state machine recoding, with
# flops that resolve a late data change at random. rst_n falls at many offsets from an hclk edge while a read waits,
# and hresetn falls with a transfer in its address phase and at power-up.
RACE_DIR := build/ahb_reset_race
RACE_RTL := bm_ahb_slave.sv bm_reset_crossing.sv bm_reset_sync.sv bm_sync.sv
RACE_TB := tb/ahb_slave_gate_cells.v tb/ahb_slave_gate_tb.sv

# $(call ahb_reset_race,OUT,RTL_DIR)
define ahb_reset_race
	@rm -rf $(1) && mkdir -p $(1)
	env OUT_DIR=$(1) RTL_FILES="$(addprefix $(2)/,$(RACE_RTL))" $(YOSYS) -q -c tb/ahb_slave_netlist.tcl > $(1)/yosys.log 2>&1 \
		|| (tail -20 $(1)/yosys.log; exit 1)
	grep -q "mapping auto encoding to .one-hot. for this FSM" $(1)/bm_ahb_slave.synth.log
	iverilog -g2012 -o $(1)/sim $(RACE_TB) $(1)/bm_ahb_slave.v $(1)/bm_reset_crossing.v 2> $(1)/build.log \
		|| (cat $(1)/build.log; exit 1)
	timeout 300 vvp -n $(1)/sim +seed=1 > $(1)/run.log 2>&1; grep "^AHB RESET RACE" $(1)/run.log || tail -5 $(1)/run.log
endef

ahb-reset-race:
	$(call ahb_reset_race,$(RACE_DIR),rtl)
	@grep -q "^AHB RESET RACE PASS" $(RACE_DIR)/run.log

# Each case puts back one cause in a copy, and the check must fail for that cause.
ahb-reset-race-negative:
	@rm -rf $(RACE_DIR)/core_reset && mkdir -p $(RACE_DIR)/core_reset && cp -r rtl $(RACE_DIR)/core_reset/
	cd $(RACE_DIR)/core_reset && patch -s -p1 < $(CURDIR)/tests/cases/ahb_slave_core_reset_as_data.patch
	$(call ahb_reset_race,$(RACE_DIR)/core_reset/out,$(RACE_DIR)/core_reset/rtl)
	grep -E -q "^AHB RESET RACE FAIL: (hreadyout stuck low|OKAY with data|ERROR response)" $(RACE_DIR)/core_reset/out/run.log
	@rm -rf $(RACE_DIR)/taken && mkdir -p $(RACE_DIR)/taken && cp -r rtl $(RACE_DIR)/taken/
	cd $(RACE_DIR)/taken && patch -s -p1 < $(CURDIR)/tests/cases/ahb_slave_taken_in_reset.patch
	$(call ahb_reset_race,$(RACE_DIR)/taken/out,$(RACE_DIR)/taken/rtl)
	grep -q "^AHB RESET RACE FAIL: hreadyout 0 hresp 0 at edge" $(RACE_DIR)/taken/out/run.log

include model/murphi/model.mk
include tb/bench.mk
include flow/flow.mk
include eco/eco.mk

# LEVELS
synth: synth-bm_bank synth-burin_bm
floorplan: floorplan-bm_bank floorplan-burin_bm
place: place-bm_bank place-burin_bm

# CONTINUOUS INTEGRATION
ci: ci-function xcheck xcheck-negative ahb-reset-race ahb-reset-race-negative ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/burin_bm.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-flow: place-bm_bank check-floorplan

ci-early: place-bm_bank synth-burin_bm
	$(SIGNOFF) run signoff/bm_bank.toml -j $(THREADS) --early build/bm_bank/3_place.odb --out build/signoff/ci-early-bm_bank
	$(SIGNOFF) run signoff/burin_bm.toml -j $(THREADS) --early build/burin_bm/synth.v --out build/signoff/ci-early-burin_bm

# SIGN-OFF
# Builds the bank to GDS and its views, then the top's layout by its ECO, and runs the sign-off command on each level
# and the project's own checks. It takes hours and runs outside CI. The bank's sign-off runs beside the top's build,
# and the top's beside the own checks, each into its log in build/signoff/logs. Every step runs, and the target fails
# if any of them failed. The top is synthesized from the current RTL too, since equivalence compares the layout with
# that netlist. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/logs
signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	if ! $(MAKE) final-bm_bank views-bm_bank; then echo "signoff: the bank's build failed"; exit 1; fi; \
	status=0; \
	$(SIGNOFF) run signoff/bm_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/bm_bank.log 2>&1 & \
	runs=$$!; \
	if $(MAKE) synth-burin_bm eco-burin_bm; then \
		$(SIGNOFF) run signoff/burin_bm.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/burin_bm.log 2>&1 & \
		runs="$$runs $$!"; \
	else echo "signoff: the top's build failed"; status=1; fi; \
	$(MAKE) own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 || status=1; \
	for run in $$runs; do wait $$run || status=1; done; \
	for log in $(SIGNOFF_LOGS)/*.log; do echo "$$log:"; tail -n 1 $$log; done; \
	grep -E "^[A-Z ]+ (PASS|FAIL)" $(SIGNOFF_LOGS)/own-checks.log; \
	exit $$status

own-checks: xcheck
	@status=0; \
	tclsh scripts/scan_flush.tcl bm_bank || status=1; \
	tclsh scripts/scan_flush.tcl burin_bm -netlist $(ECO_DIR)/final.v || status=1; \
	env LEVEL=bm_bank $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/physical_targets.tcl || status=1; \
	env LEVEL=burin_bm ODB=$(ECO_DIR)/final.odb $(OPENROAD) -no_init -no_splash -threads 1 -exit \
		scripts/physical_targets.tcl || status=1; \
	env FLAT_TOP=$(ECO_DIR) sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	exit $$status

# Each own check must refuse a bad input, for the reason that the case plants. Flat timing needs a final top, and
# its open port case opens the bank's rd1_rdata[135] between its driver and its pin.
CHECKS_DIR := build/checks/negative
own-checks-negative:
	@mkdir -p $(CHECKS_DIR)
	! tclsh scripts/scan_flush.tcl bm_bank -amend tests/cases/scan_flush_open_link.tcl -out $(CHECKS_DIR)/open_link \
		> $(CHECKS_DIR)/open_link.log 2>&1
	grep "^SCAN FLUSH FAIL: 1 of 4 chains" $(CHECKS_DIR)/open_link.log
	! tclsh scripts/scan_flush.tcl bm_bank -amend tests/cases/scan_flush_skipped_flop.tcl -out $(CHECKS_DIR)/skipped_flop \
		> $(CHECKS_DIR)/skipped_flop.log 2>&1
	grep "^SCAN FLUSH FAIL: chains of lengths .* the netlist has" $(CHECKS_DIR)/skipped_flop.log
	! env LEVEL=burin_bm AMEND=tests/cases/physical_targets_bank_moved.tcl \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/physical_targets.tcl > $(CHECKS_DIR)/bank_moved.log 2>&1
	grep "^FAIL channel between u_bank2 and u_bank3" $(CHECKS_DIR)/bank_moved.log
	! env FLAT_TOP=$(ECO_DIR) FLAT_SDC=tests/cases/flat_timing_setup_uncertainty.sdc FLAT_OUT=$(CHECKS_DIR)/flat_timing \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing.log 2>&1
	grep "^FAIL setup at SS misses" $(CHECKS_DIR)/flat_timing.log
	mkdir -p $(CHECKS_DIR)/open_port_bank
	ln -sf $(abspath build/bm_bank/final.v) $(CHECKS_DIR)/open_port_bank/final.v
	for corner in SS FF; do \
		awk -f tests/cases/flat_timing_open_port.awk build/bm_bank/final_$$corner.spef \
			> $(CHECKS_DIR)/open_port_bank/final_$$corner.spef || exit 1; \
	done
	! env FLAT_TOP=$(ECO_DIR) FLAT_BANK=$(CHECKS_DIR)/open_port_bank FLAT_OUT=$(CHECKS_DIR)/open_port \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/open_port.log 2>&1
	grep "^FAIL parasitics at SS: 0 drivers unannotated, 4 partially annotated" $(CHECKS_DIR)/open_port.log

clean:
	rm -rf build/*
