# FLOW PER LEVEL
# Each stage reruns when the hash of its inputs changes, whatever their dates.

THREADS ?= 4
# Placement and routing repeat exactly only at a fixed thread count, so the flow's tools take this one.
FLOW_THREADS := 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
export FLOW_HOME THREADS

LEVELS := bm_bank burin_bm
RTL_PACKAGE := rtl/bm_pkg.sv
RTL_bm_bank ?= $(RTL_PACKAGE) $(sort $(wildcard rtl/bm_bank*.sv)) rtl/bm_clock_gate.sv rtl/bm_sram_256x128.sv \
	rtl/bm_regfile_128x64.sv rtl/bm_regfile_64x64.sv
RTL_burin_bm ?= $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv)))
VIEW_CORNERS := SS TT FF
BANK_VIEWS := $(BUILD)/bm_bank/bm_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/bm_bank/bm_bank_$(corner).lib)
VIEW_CORNER_slow := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast := FF
ROUTED_BANK_VIEWS := $(BUILD)/bm_bank/views/bm_bank.lef \
	$(foreach corner,slow typical fast,$(BUILD)/bm_bank/views/bm_bank_$(corner).lib)

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_LEF)/$(macro).lef)
# The platform has no layout for the fakeram and fakeregfile macros, which stay empty cells in the GDS.
LAYOUT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_burin_bm := $(BUILD)/bm_bank/final.gds

SYNTH_SCRIPTS := flow/synth.tcl flow/common.tcl flow/abc_delay.script flow/bm_clock_gate_map.v flow/bm_reset_stage_map.v
OPENROAD_SCRIPTS := flow/load.tcl flow/common.tcl
SDC_bm_bank := constraints/bm_bank.func.sdc constraints/bm_bank.sdc
SDC_burin_bm := constraints/burin_bm.func.sdc constraints/burin_bm.sdc

.PHONY: FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) stitch-$(level) cts-$(level) \
	grt-$(level) route-$(level) final-$(level)) views-bm_bank placed-views-bm_bank check-floorplan check-floorplan-negative

# Writes the hash of the prerequisites, and touches the file only when the hash changes.
define hash_inputs
@mkdir -p $(@D)
@echo "$(RTL_$*)" | cat - $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Runs a tool into a log, shows the log's end on failure and fails on a constraint that matches nothing.
define run
@echo "$(2) > $(1)"
@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
@if grep -E "STA-0[0-9]+\] (.*'.*' not found|no valid objects)" $(1); then \
	echo "$(1): a constraint matches nothing"; exit 1; fi
endef

OPENROAD_RUN = env THREADS=$(FLOW_THREADS) LEVEL=$* BUILD_DIR=$(BUILD)/$* $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/floorplan.hash $(BUILD)/%/scan.hash $(BUILD)/%/pdn.hash \
	$(BUILD)/%/place.hash $(BUILD)/%/synth.v $(BUILD)/%/1_floorplan.odb $(BUILD)/%/1_scan.odb $(BUILD)/%/2_pdn.odb \
	$(BUILD)/%/3_place.odb $(BUILD)/bm_bank/bm_bank_%.lib $(BUILD)/%/stitch.hash $(BUILD)/%/cts.hash \
	$(BUILD)/%/grt.hash $(BUILD)/%/grt_repair.hash $(BUILD)/%/route.hash $(BUILD)/%/eco.hash $(BUILD)/%/final.hash $(BUILD)/%/gds.hash $(BUILD)/%/3_stitch.odb $(BUILD)/%/4_cts.odb $(BUILD)/%/5_grt.odb $(BUILD)/%/5_grt_repair.odb \
	$(BUILD)/%/5_route.odb $(BUILD)/%/5_eco.odb $(BUILD)/%/final.odb $(BUILD)/%/final.gds $(BUILD)/bm_bank/views/bm_bank_%.lib

# SYNTHESIS
$(BUILD)/%/synth.hash: $$(RTL_$$*) $(SYNTH_SCRIPTS) flow/%.cfg.tcl FORCE
	$(hash_inputs)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	$(call run,$(BUILD)/$*/synth.log,env TMPDIR=/tmp LEVEL=$* BUILD_DIR=$(BUILD)/$* RTL_FILES="$(RTL_$*)" \
		$(YOSYS) -c flow/synth.tcl)
	@grep -A3 "cells$$" $(BUILD)/$*/synth_stat.txt | head -1

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(BUILD)/%/floorplan.hash: $(BUILD)/%/synth.v flow/floorplan.tcl flow/%.floorplan.tcl $(OPENROAD_SCRIPTS) \
		flow/%.cfg.tcl $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/floorplan.hash
	$(call run,$(BUILD)/$*/floorplan.log,$(OPENROAD_RUN) flow/floorplan.tcl)
	@grep "^floorplan:" $(BUILD)/$*/floorplan.log

$(BUILD)/%/scan.hash: $(BUILD)/%/1_floorplan.odb flow/scan_swap.tcl $(OPENROAD_SCRIPTS) flow/%.cfg.tcl FORCE
	$(hash_inputs)

$(BUILD)/%/1_scan.odb: $(BUILD)/%/scan.hash
	$(call run,$(BUILD)/$*/scan.log,$(OPENROAD_RUN) flow/scan_swap.tcl)
	@grep "^scan:" $(BUILD)/$*/scan.log

$(BUILD)/%/pdn.hash: $(BUILD)/%/1_scan.odb flow/pdn.tcl $(OPENROAD_SCRIPTS) flow/%.cfg.tcl FORCE
	$(hash_inputs)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/pdn.hash
	$(call run,$(BUILD)/$*/pdn.log,$(OPENROAD_RUN) flow/pdn.tcl)

# PLACEMENT
$(BUILD)/%/place.hash: $(BUILD)/%/2_pdn.odb flow/place.tcl $(OPENROAD_SCRIPTS) flow/%.cfg.tcl $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.hash
	$(call run,$(BUILD)/$*/place.log,$(OPENROAD_RUN) flow/place.tcl)
	@grep -E "^(worst slack|tns|Design area|threshold)" $(BUILD)/$*/place.log
	klayout -zz -rd def_file=$(BUILD)/$*/3_place.def -rd png_file=$(BUILD)/$*/place.png -rd width_pixels=600 \
		-rd lefs="$(LAYOUT_LEFS) $(if $(filter burin_bm,$*),$(abspath $(BUILD)/bm_bank/bm_bank.lef))" -r flow/layout_image.py

# SCAN CHAINS
$(BUILD)/%/stitch.hash: $(BUILD)/%/3_place.odb flow/stitch.tcl $(OPENROAD_SCRIPTS) flow/%.cfg.tcl flow/%.backend.cfg.tcl $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/3_stitch.odb: $(BUILD)/%/stitch.hash
	$(call run,$(BUILD)/$*/stitch.log,$(OPENROAD_RUN) flow/stitch.tcl)
	@grep "^stitch:" $(BUILD)/$*/stitch.log

# CLOCK TREE
$(BUILD)/%/cts.hash: $(BUILD)/%/3_stitch.odb flow/cts.tcl $(OPENROAD_SCRIPTS) flow/%.cfg.tcl flow/%.backend.cfg.tcl $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.hash
	$(call run,$(BUILD)/$*/cts.log,$(OPENROAD_RUN) flow/cts.tcl)
	@grep -E "^(cts:|worst slack|tns|Design area)" $(BUILD)/$*/cts.log

# ROUTING
$(BUILD)/%/grt.hash: $(BUILD)/%/4_cts.odb flow/grt.tcl $(OPENROAD_SCRIPTS) flow/%.cfg.tcl flow/%.backend.cfg.tcl $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/5_grt.odb: $(BUILD)/%/grt.hash
	$(call run,$(BUILD)/$*/grt.log,$(OPENROAD_RUN) flow/grt.tcl)
	@grep -E "^(global route:|tns|Design area)|GRT-0096|Total wire length =" $(BUILD)/$*/grt.log

# Cell repairs on the global routes, at a level that sets them in its flow/LEVEL.grt.cfg.tcl.
$(BUILD)/%/grt_repair.hash: $(BUILD)/%/5_grt.odb flow/grt_repair.tcl flow/repair_procs.tcl $(OPENROAD_SCRIPTS) \
		flow/%.cfg.tcl flow/%.backend.cfg.tcl $$(wildcard flow/$$*.grt.cfg.tcl) $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/5_grt_repair.odb: $(BUILD)/%/grt_repair.hash
	$(call run,$(BUILD)/$*/grt_repair.log,$(OPENROAD_RUN) flow/grt_repair.tcl)
	@grep -E "^global route repair:|GRT-0096" $(BUILD)/$*/grt_repair.log

$(BUILD)/%/route.hash: $(BUILD)/%/5_grt_repair.odb flow/route.tcl $(OPENROAD_SCRIPTS) flow/%.cfg.tcl flow/%.backend.cfg.tcl \
		$$(wildcard flow/$$*.route.cfg.tcl) $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.hash
	$(call run,$(BUILD)/$*/route.log,$(OPENROAD_RUN) flow/route.tcl)
	@grep -E "^(route:|Design area)" $(BUILD)/$*/route.log

# ECO ON THE ROUTED DATABASE
# One session times the extracted wires and lists the changes, a second makes them on the routed database. A second
# round mends the hold that the first round's new clock leaves move.
$(BUILD)/%/eco.hash: $(BUILD)/%/5_route.odb flow/eco.tcl flow/eco_apply.tcl flow/repair_procs.tcl flow/%.eco.cfg.tcl \
		$(OPENROAD_SCRIPTS) flow/%.cfg.tcl \
		flow/%.backend.cfg.tcl $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/eco.hash
	$(call run,$(BUILD)/$*/eco1.log,env ECO_ROUND=1 ECO_FROM=5_route ECO_TO=5_eco1 $(OPENROAD_RUN) flow/eco.tcl)
	$(call run,$(BUILD)/$*/eco1_apply.log,env ECO_ROUND=1 ECO_FROM=5_route ECO_TO=5_eco1 $(OPENROAD_RUN) flow/eco_apply.tcl)
	$(call run,$(BUILD)/$*/eco2.log,env ECO_ROUND=2 ECO_FROM=5_eco1 ECO_TO=5_eco $(OPENROAD_RUN) flow/eco.tcl)
	$(call run,$(BUILD)/$*/eco2_apply.log,env ECO_ROUND=2 ECO_FROM=5_eco1 ECO_TO=5_eco $(OPENROAD_RUN) flow/eco_apply.tcl)
	@grep -h "^eco:" $(BUILD)/$*/eco1.log $(BUILD)/$*/eco1_apply.log $(BUILD)/$*/eco2.log $(BUILD)/$*/eco2_apply.log

# FILL, EXTRACTION AND GDS
$(BUILD)/%/final.hash: $(BUILD)/%/5_eco.odb flow/finish.tcl $(OPENROAD_SCRIPTS) flow/%.cfg.tcl flow/%.backend.cfg.tcl $$(SDC_$$*) FORCE
	$(hash_inputs)

$(BUILD)/%/final.odb: $(BUILD)/%/final.hash
	$(call run,$(BUILD)/$*/final.log,$(OPENROAD_RUN) flow/finish.tcl)
	@grep -E "^(final:|tns|Design area)" $(BUILD)/$*/final.log

$(BUILD)/%/gds.hash: $(BUILD)/%/final.odb flow/gds.py $$(GDS_BLOCKS_$$*) FORCE
	$(hash_inputs)

# $(call gds_command,LEVEL,FOLDER)
gds_command = klayout -zz -rd design=$(1) -rd def_file=$(2)/final.def \
	-rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	-rd lefs="$(LAYOUT_LEFS) $(if $(filter burin_bm,$(1)),$(abspath $(BUILD)/bm_bank/views/bm_bank.lef))" \
	-rd gds_files="$(LAYOUT_GDS) $(GDS_BLOCKS_$(1))" -rd allow_empty="fake.*" \
	-rd out_file=$(2)/final.gds -r flow/gds.py

$(BUILD)/%/final.gds: $(BUILD)/%/gds.hash
	$(call run,$(BUILD)/$*/gds.log,$(call gds_command,$*,$(BUILD)/$*))
	@grep "^gds:" $(BUILD)/$*/gds.log

# BANK VIEWS
# One session a corner, because with several corners loaded every view gets the slow clock to output. The placed
# views serve the top up to placement, the routed ones from its clock tree on.
$(BUILD)/bm_bank/views.hash: $(BUILD)/bm_bank/3_place.odb flow/views.tcl $(OPENROAD_SCRIPTS) flow/bm_bank.cfg.tcl \
		$(SDC_bm_bank) FORCE
	$(hash_inputs)

$(BUILD)/bm_bank/bm_bank_%.lib: $(BUILD)/bm_bank/views.hash
	$(call run,$(BUILD)/bm_bank/views_$*.log,env THREADS=$(FLOW_THREADS) LEVEL=bm_bank BUILD_DIR=$(BUILD)/bm_bank CORNER=$* VIEW_SOURCE=placed \
		$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/views.tcl)

$(BUILD)/bm_bank/bm_bank.lef: $(BUILD)/bm_bank/bm_bank_SS.lib

$(BUILD)/bm_bank/views/views.hash: $(BUILD)/bm_bank/final.odb flow/views.tcl $(OPENROAD_SCRIPTS) \
		flow/bm_bank.cfg.tcl $(SDC_bm_bank) FORCE
	$(hash_inputs)

$(BUILD)/bm_bank/views/bm_bank_%.lib: $(BUILD)/bm_bank/views/views.hash
	$(call run,$(BUILD)/bm_bank/views/views_$*.log,env THREADS=$(FLOW_THREADS) LEVEL=bm_bank BUILD_DIR=$(BUILD)/bm_bank \
		CORNER=$(VIEW_CORNER_$*) VIEW_SOURCE=routed $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/views.tcl)

$(BUILD)/bm_bank/views/bm_bank.lef: $(BUILD)/bm_bank/views/bm_bank_slow.lib

# The top reads the placed bank's views up to placement and the routed bank's from the clock tree on.
$(BUILD)/burin_bm/floorplan.hash: $(BANK_VIEWS)
$(BUILD)/burin_bm/cts.hash: $(ROUTED_BANK_VIEWS)

# TARGETS
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval stitch-$(level): $(BUILD)/$(level)/3_stitch.odb))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval grt-$(level): $(BUILD)/$(level)/5_grt.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/5_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.gds))
placed-views-bm_bank: $(BANK_VIEWS)
views-bm_bank: $(ROUTED_BANK_VIEWS)

check-floorplan: $(BUILD)/bm_bank/3_place.odb
	env THREADS=1 LEVEL=bm_bank BUILD_DIR=$(BUILD)/bm_bank $(OPENROAD) -no_init -no_splash -threads 1 -exit \
		flow/check_floorplan.tcl > $(BUILD)/bm_bank/check_floorplan.log 2>&1 || true
	@grep -E "^(FAIL|check_floorplan)" $(BUILD)/bm_bank/check_floorplan.log || tail -20 $(BUILD)/bm_bank/check_floorplan.log
	@grep -q "^check_floorplan: PASS" $(BUILD)/bm_bank/check_floorplan.log

# The check must refuse a bank pin moved to the west edge.
check-floorplan-negative: $(BUILD)/bm_bank/3_place.odb
	env THREADS=1 LEVEL=bm_bank BUILD_DIR=$(BUILD)/bm_bank CHECK_AMEND=tests/cases/check_floorplan_pin_west.tcl \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl \
		> $(BUILD)/bm_bank/check_floorplan_negative.log 2>&1; test $$? -ne 0
	grep "^FAIL pin wr0_valid is on the west edge" $(BUILD)/bm_bank/check_floorplan_negative.log
