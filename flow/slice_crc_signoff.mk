# Release 1.1 after the slice signature's routing: repair rounds on the
# extracted wires, final database, GDS, views, sign-off and own checks

ECO_ROUTE = $(ECO_BUILD)/route
ECO_REPAIR = $(ECO_BUILD)/repair
ECO_LOGS = $(ECO_BUILD)/logs
eco_stage_env = $(stage_env) FLOW_BUILD=$(1)

.PHONY: eco-final eco-views eco-signoff eco-own-checks eco-xcheck eco-ir-placed

# Round 1: Vt swaps on the routed ECO's own extraction
$(ECO_ROUTE)/5_5_eco.spef: $(ECO_ROUTE)/5_5_eco.odb flow/extract.tcl flow/common.tcl
	@mkdir -p $(ECO_LOGS)
	@echo "eco: extraction of the routed ECO"
	@$(call eco_stage_env,$(ECO_ROUTE)) EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl \
	  > $(ECO_LOGS)/route_extract.log 2>&1 || (tail -30 $(ECO_LOGS)/route_extract.log; exit 1)

$(ECO_ROUTE)/5_5_setup.odb: $(ECO_ROUTE)/5_5_eco.spef flow/slice_crc_setup_vt.tcl flow/common.tcl $(SDC_FILES)
	@echo "eco: setup and hold recovery by Vt"
	@$(call eco_stage_env,$(ECO_ROUTE)) $(OPENROAD) flow/slice_crc_setup_vt.tcl > $(ECO_LOGS)/route_setup.log 2>&1 \
	  || (tail -30 $(ECO_LOGS)/route_setup.log; exit 1)
	@grep -h "^flow:" $(ECO_LOGS)/route_setup.log || true

# Round 2: the release's timing ECO, recovery and leakage stages on round
# 1's result, in a folder of their own under the names those stages read
$(ECO_REPAIR)/5_4_detail_route.odb: $(ECO_ROUTE)/5_5_setup.odb
	@mkdir -p $(ECO_REPAIR)/reports $(ECO_REPAIR)/logs
	@cp $< $@

$(ECO_REPAIR)/5_4_detail_route.spef: $(ECO_REPAIR)/5_4_detail_route.odb flow/extract.tcl flow/common.tcl
	@echo "eco: extraction before the repair round"
	@$(call eco_stage_env,$(ECO_REPAIR)) EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl \
	  > $(ECO_LOGS)/repair_extract.log 2>&1 || (tail -30 $(ECO_LOGS)/repair_extract.log; exit 1)

repair_session = $(call eco_stage_env,$(ECO_REPAIR)) openroad -threads $(2) -no_init -exit flow/$(1).tcl \
  > $(ECO_LOGS)/repair_$(1).log 2>&1 || (tail -30 $(ECO_LOGS)/repair_$(1).log; exit 1)

$(ECO_REPAIR)/5_5_eco.odb: $(ECO_REPAIR)/5_4_detail_route.odb $(ECO_REPAIR)/5_4_detail_route.spef $(ECO_SCRIPTS) \
    flow/common.tcl $(SDC_FILES) flow/slice_crc_route.tcl flow/slice_crc_clear.tcl flow/slice_crc_verify.tcl
	@echo "eco: repair round"
	@$(call repair_session,eco,4)
	@ECO_REGIONS=1 $(call repair_session,eco_hold,4)
	@$(call slice_crc_rounds,$(ECO_REPAIR),$(call eco_stage_env,$(ECO_REPAIR)))
	@$(call repair_session,eco_merge,4)
	@$(call repair_session,eco_check,4)
	@grep -h "^flow:" $(ECO_LOGS)/repair_eco.log $(ECO_LOGS)/repair_eco_hold.log $(ECO_REPAIR)/logs/*.log \
	  $(ECO_LOGS)/repair_eco_merge.log $(ECO_LOGS)/repair_eco_check.log 2>/dev/null || true

$(ECO_REPAIR)/5_5_eco.spef: $(ECO_REPAIR)/5_5_eco.odb flow/extract.tcl flow/common.tcl
	@echo "eco: extraction after the repair round"
	@$(call eco_stage_env,$(ECO_REPAIR)) EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl \
	  > $(ECO_LOGS)/repair_extract_after.log 2>&1 || (tail -30 $(ECO_LOGS)/repair_extract_after.log; exit 1)

$(ECO_REPAIR)/5_5_setup.odb: $(ECO_REPAIR)/5_5_eco.spef flow/slice_crc_setup_vt.tcl flow/common.tcl $(SDC_FILES)
	@echo "eco: setup and hold recovery by Vt after the repair round"
	@$(call eco_stage_env,$(ECO_REPAIR)) $(OPENROAD) flow/slice_crc_setup_vt.tcl > $(ECO_LOGS)/repair_setup.log 2>&1 \
	  || (tail -30 $(ECO_LOGS)/repair_setup.log; exit 1)
	@grep -h "^flow:" $(ECO_LOGS)/repair_setup.log || true

$(ECO_REPAIR)/5_6_leakage.odb: $(ECO_REPAIR)/5_5_setup.odb $(ECO_REPAIR)/5_5_eco.spef flow/leakage.tcl flow/common.tcl \
    $(SDC_FILES)
	@echo "eco: leakage recovery"
	@$(call eco_stage_env,$(ECO_REPAIR)) $(typical_libs) $(OPENROAD) flow/leakage.tcl > $(ECO_LOGS)/repair_leakage.log 2>&1 \
	  || (tail -30 $(ECO_LOGS)/repair_leakage.log; exit 1)
	@grep -h "^flow:" $(ECO_LOGS)/repair_leakage.log | tail -12 || true

# Final database, DEF, netlist and parasitics of release 1.1
$(ECO_BUILD)/final.odb: $(ECO_REPAIR)/5_6_leakage.odb flow/final.tcl flow/common.tcl $(SDC_FILES)
	@echo "eco: final"
	@$(call eco_stage_env,$(ECO_BUILD)) FINAL_INPUT=$< $(OPENROAD) flow/final.tcl > $(ECO_LOGS)/final.log 2>&1 \
	  || (tail -30 $(ECO_LOGS)/final.log; exit 1)
	@grep -h "^flow:" $(ECO_LOGS)/final.log || true

# GDS, views and own checks come from the release's rules with the ECO's
# folder as the flow folder. -o keeps make from walking back through the
# release's stages, which that folder does not hold.
eco_make = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) ECO_INNER=1 \
  $(foreach file,final.odb final.def final.v final.spef 2_1_floorplan.odb,-o $(ECO_BUILD)/$(file))

$(ECO_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.odb
	@mkdir -p $(ECO_BUILD)
	@cp $< $@

eco-final: $(ECO_BUILD)/final.odb $(ECO_BUILD)/2_1_floorplan.odb
	@$(eco_make) $(ECO_BUILD)/final.gds

eco-views: eco-final
	@$(eco_make) views

# Four-state reset check of the patched RTL, from the patched copy
eco-xcheck: $(ECO_SRC)/.patched
	@cp design.json $(ECO_SRC)/
	@cd $(ECO_SRC) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CURDIR)/scripts/xcheck.sh $(abspath $(ECO_BUILD))/xcheck

eco-own-checks: eco-final
	@status=0; $(MAKE) --no-print-directory eco-xcheck || status=1; \
	  for check in scan-shift clock-report vt-mix utilization-report final-floorplan; do \
	    $(eco_make) $$check || status=1; done; exit $$status

# Sign-off's drop on the placed ECO, before its routing
eco-ir-placed: $(ECO_ROUTE)/5_5_eco_patched.odb $(ECO_SRC)/.patched
	signoff run signoff/moonfish_lsr-slice_crc.toml --only ir -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D odb=$< \
	  --out build/signoff/eco_ir_placed

# Release 1.1 from a clean checkout: release 1.0's final database first,
# then the ECO, sign-off and the own checks. Both run, and either failing
# fails the target.
eco-signoff: eco-views $(ECO_SRC)/.patched
	@status=0; \
	  signoff run signoff/moonfish_lsr-slice_crc.toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D odb=$(ECO_BUILD)/final.odb \
	    || status=1; \
	  $(MAKE) --no-print-directory eco-own-checks || status=1; \
	  exit $$status

# Picture of the placed ECO, its new cells marked against release 1.0
ECO_PICTURE_ODB ?= build/eco/route/5_5_eco_patched.odb
ECO_PICTURE_START ?= $(FLOW_BUILD)/final.odb
ECO_PICTURE_BUILD ?= build/eco/pictures
ECO_PICTURE_RUN ?= the placed ECO $(ECO_PICTURE_ODB) against $(ECO_PICTURE_START) at commit $(shell git rev-parse --short HEAD)

.PHONY: eco-picture test-eco-picture

$(ECO_PICTURE_BUILD)/slice_crc_layout.npz: $(ECO_PICTURE_ODB) $(ECO_PICTURE_START) scripts/layout_picture.py
	@mkdir -p $(ECO_PICTURE_BUILD)
	@openroad -threads 2 -python -exit scripts/layout_picture.py extract --start $(ECO_PICTURE_START) $< $@ \
	  > $(ECO_PICTURE_BUILD)/extract.log 2>&1 || (tail -20 $(ECO_PICTURE_BUILD)/extract.log; exit 1)
	@grep "^layout_picture:" $(ECO_PICTURE_BUILD)/extract.log

runs/slice_crc_placed.png: $(ECO_PICTURE_BUILD)/slice_crc_layout.npz scripts/layout_picture.py
	@$(PICTURE_PYTHON) scripts/layout_picture.py eco $< $(ECO_PICTURE_BUILD)/slice_crc_placed.png
	@convert $(ECO_PICTURE_BUILD)/slice_crc_placed.png -colors 128 -define png:exclude-chunks=date,time \
	  -set comment "Generated by scripts/layout_picture.py (eco) from $(ECO_PICTURE_RUN)" PNG8:$@
	@ls -l $@

eco-picture: runs/slice_crc_placed.png

# The ECO picture must fail on the release extracted without a start
# database, and on the release against itself, which adds no cell.
test-eco-picture: $(ECO_PICTURE_START) scripts/layout_picture.py
	@mkdir -p $(ECO_PICTURE_BUILD)
	@openroad -threads 2 -python -exit scripts/layout_picture.py extract $(ECO_PICTURE_START) \
	  $(ECO_PICTURE_BUILD)/no_start.npz > $(ECO_PICTURE_BUILD)/test_no_start.log 2>&1
	@! $(PICTURE_PYTHON) scripts/layout_picture.py eco $(ECO_PICTURE_BUILD)/no_start.npz \
	  $(ECO_PICTURE_BUILD)/no_start.png >> $(ECO_PICTURE_BUILD)/test_no_start.log 2>&1
	@grep "ERROR .* without --start" $(ECO_PICTURE_BUILD)/test_no_start.log
	@openroad -threads 2 -python -exit scripts/layout_picture.py extract --start $(ECO_PICTURE_START) \
	  $(ECO_PICTURE_START) $(ECO_PICTURE_BUILD)/same_start.npz > $(ECO_PICTURE_BUILD)/test_same_start.log 2>&1
	@! $(PICTURE_PYTHON) scripts/layout_picture.py eco $(ECO_PICTURE_BUILD)/same_start.npz \
	  $(ECO_PICTURE_BUILD)/same_start.png >> $(ECO_PICTURE_BUILD)/test_same_start.log 2>&1
	@grep "ERROR .* has no cell that .* lacks" $(ECO_PICTURE_BUILD)/test_same_start.log
	@echo "layout_picture eco fails without a start database and without added cells, as it should"
	@rm -f $(ECO_PICTURE_BUILD)/no_start.npz $(ECO_PICTURE_BUILD)/same_start.npz
