# FREE_COUNT ECO ON THE TOP
# The top's layout is run r34's clocked database, which make builds at commit fc7e54d, with the FREE_COUNT repair of
# commit e79e672 made on it by eco/free_count.tcl, and then routed and finished by the flow's own stages. The bank is
# the same at both commits. ECO_BASE may name a kept copy of the base, clocked or finished.
ECO_BASE_COMMIT := fc7e54d
ECO_BASE_TREE := $(BUILD)/eco_base
ECO_BASE ?= $(ECO_BASE_TREE)/build/burin_bm/4_cts.odb
ECO_DIR := $(BUILD)/burin_bm_eco
# The ECO's stages run at fourteen threads, which halves the detailed route's time against the flow's eight, and
# repeat exactly only at that count.
ECO_THREADS := 14
ECO_RUN = env THREADS=$(ECO_THREADS) LEVEL=burin_bm BUILD_DIR=$(ECO_DIR) ECO_BASE=$(abspath $(ECO_BASE)) \
	$(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_STAGE_INPUTS := $(OPENROAD_SCRIPTS) flow/burin_bm.cfg.tcl flow/burin_bm.backend.cfg.tcl $(SDC_burin_bm)

.PHONY: eco-burin_bm eco-base-burin_bm

# The base's tree is unpacked again only when ECO_BASE_COMMIT names another commit; its own make then redoes the
# stages whose inputs changed, so a stopped build resumes.
$(ECO_BASE_TREE)/build/burin_bm/4_cts.odb: FORCE
	@commit=$$(git rev-parse --verify $(ECO_BASE_COMMIT)^{commit}) || exit 1; \
	if [ "$$(cat $(ECO_BASE_TREE)/.commit 2>/dev/null)" != "$$commit" ]; then \
		echo "unpacking commit $$commit into $(ECO_BASE_TREE)"; \
		rm -rf $(ECO_BASE_TREE) && mkdir -p $(ECO_BASE_TREE) && \
		git archive $$commit | tar -x -C $(ECO_BASE_TREE) && echo $$commit > $(ECO_BASE_TREE)/.commit || exit 1; \
	fi
	$(MAKE) -C $(ECO_BASE_TREE) cts-burin_bm

$(ECO_DIR)/eco.hash: $(ECO_BASE) eco/free_count.tcl $(ECO_STAGE_INPUTS) $(ROUTED_BANK_VIEWS) FORCE
	$(hash_inputs)

$(ECO_DIR)/4_cts.odb: $(ECO_DIR)/eco.hash
	$(call run,$(ECO_DIR)/eco.log,$(ECO_RUN) eco/free_count.tcl)
	@grep "^eco:" $(ECO_DIR)/eco.log

$(ECO_DIR)/grt.hash: $(ECO_DIR)/4_cts.odb flow/grt.tcl $(ECO_STAGE_INPUTS) FORCE
	$(hash_inputs)

$(ECO_DIR)/5_grt.odb: $(ECO_DIR)/grt.hash
	$(call run,$(ECO_DIR)/grt.log,$(ECO_RUN) flow/grt.tcl)
	@grep "^global route:" $(ECO_DIR)/grt.log

$(ECO_DIR)/grt_repair.hash: $(ECO_DIR)/5_grt.odb flow/grt_repair.tcl flow/repair_procs.tcl flow/burin_bm.grt.cfg.tcl \
		$(ECO_STAGE_INPUTS) FORCE
	$(hash_inputs)

$(ECO_DIR)/5_grt_repair.odb: $(ECO_DIR)/grt_repair.hash
	$(call run,$(ECO_DIR)/grt_repair.log,$(ECO_RUN) flow/grt_repair.tcl)

$(ECO_DIR)/route.hash: $(ECO_DIR)/5_grt_repair.odb flow/route.tcl flow/burin_bm.route.cfg.tcl $(ECO_STAGE_INPUTS) FORCE
	$(hash_inputs)

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/route.hash
	$(call run,$(ECO_DIR)/route.log,$(ECO_RUN) flow/route.tcl)
	@grep -E "^(route:|Design area)" $(ECO_DIR)/route.log

# The top takes no routed ECO (flow/burin_bm.eco.cfg.tcl), so this stage copies the route.
$(ECO_DIR)/skip.hash: $(ECO_DIR)/5_route.odb flow/eco_apply.tcl flow/burin_bm.eco.cfg.tcl $(ECO_STAGE_INPUTS) FORCE
	$(hash_inputs)

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/skip.hash
	$(call run,$(ECO_DIR)/eco_apply.log,env ECO_ROUND=1 ECO_FROM=5_route ECO_TO=5_eco $(ECO_RUN) flow/eco_apply.tcl)

$(ECO_DIR)/final.hash: $(ECO_DIR)/5_eco.odb flow/finish.tcl $(ECO_STAGE_INPUTS) FORCE
	$(hash_inputs)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.hash
	$(call run,$(ECO_DIR)/final.log,$(ECO_RUN) flow/finish.tcl)
	@grep -E "^(final:|tns|Design area)" $(ECO_DIR)/final.log

$(ECO_DIR)/gds.hash: $(ECO_DIR)/final.odb flow/gds.py $(GDS_BLOCKS_burin_bm) FORCE
	$(hash_inputs)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.hash
	$(call run,$(ECO_DIR)/gds.log,$(call gds_command,burin_bm,$(ECO_DIR)))
	@grep "^gds:" $(ECO_DIR)/gds.log

eco-base-burin_bm: $(ECO_BASE)
eco-burin_bm: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
