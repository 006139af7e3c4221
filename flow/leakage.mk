# Leakage recovery on the ECO's database, and the Vt mix and leakage report
typical_libs = TYPICAL_LIBS="$(call orfs_var,TC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)"

$(FLOW_BUILD)/5_5_eco.spef: $(FLOW_BUILD)/5_5_eco.odb flow/extract.tcl flow/common.tcl
	@echo "5_5_extract"
	@$(stage_env) EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/5_5_extract.log 2>&1 \
	  || (tail -30 $(FLOW_LOGS)/5_5_extract.log; exit 1)

# Setup and hold recovery by Vt before it, on the same parasitics
$(eval $(call stage,5_5_setup,$(FLOW_BUILD)/5_5_eco.spef,setup_vt))

$(FLOW_BUILD)/5_6_leakage.odb: $(FLOW_BUILD)/5_5_setup.odb $(FLOW_BUILD)/5_5_eco.spef flow/leakage.tcl flow/common.tcl $(SDC_FILES)
	@echo "5_6_leakage"
	@$(stage_env) $(typical_libs) $(OPENROAD) flow/leakage.tcl > $(FLOW_LOGS)/5_6_leakage.log 2>&1 \
	  || (tail -30 $(FLOW_LOGS)/5_6_leakage.log; exit 1)
	@grep -h "^flow:" $(FLOW_LOGS)/5_6_leakage.log || true

# Vt mix, leakage at TT and worst slacks of the ECO's database and of the
# final one
leakage_report = ODB=$(1) SPEF=$(2) REPORT=$(3) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  SLOW_LIBS="$(call orfs_var,WC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)" $(typical_libs) \
  FAST_LIBS="$(call orfs_var,BC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)" \
  $(OPENROAD) scripts/leakage_report.tcl

.PHONY: leakage-report test-leakage-report test-leakage-footprint test-leakage

leakage-report: $(FLOW_BUILD)/5_5_setup.odb $(FLOW_BUILD)/5_5_eco.spef $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef
	@mkdir -p $(FLOW_BUILD)/reports
	@status=0; \
	  $(call leakage_report,$(FLOW_BUILD)/5_5_setup.odb,$(FLOW_BUILD)/5_5_eco.spef,$(FLOW_BUILD)/reports/leakage_eco.rpt) \
	    > $(FLOW_LOGS)/leakage_report_eco.log 2>&1 || status=1; \
	  echo "5_5_setup:"; grep "^leakage_report:" $(FLOW_LOGS)/leakage_report_eco.log; \
	  $(call leakage_report,$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/final.spef,$(FLOW_BUILD)/reports/leakage_final.rpt) \
	    > $(FLOW_LOGS)/leakage_report_final.log 2>&1 || status=1; \
	  echo "final:"; grep "^leakage_report:" $(FLOW_LOGS)/leakage_report_final.log; \
	  exit $$status

# The report must fail on a copy of the final database with every RVT cell
# swapped to SLVT
test-leakage-report: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef
	@mkdir -p $(FLOW_BUILD)/bad_inputs
	@printf '%s\n' \
	  'read_db $(FLOW_BUILD)/final.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set name [[$$inst getMaster] getName]' \
	  '  if {[regsub {_ASAP7_75t_R$$} $$name _ASAP7_75t_SL swapped]} {' \
	  '    $$inst swapMaster [[ord::get_db] findMaster $$swapped]' \
	  '  }' \
	  '}' \
	  'write_db $(FLOW_BUILD)/bad_inputs/leakage_all_slvt.odb' \
	  | openroad -no_init -exit > $(FLOW_LOGS)/leakage_all_slvt.log 2>&1
	@! $(call leakage_report,$(FLOW_BUILD)/bad_inputs/leakage_all_slvt.odb,$(FLOW_BUILD)/final.spef,) \
	  > $(FLOW_LOGS)/test_leakage_report.log 2>&1
	@grep "MISS RVT" $(FLOW_LOGS)/test_leakage_report.log
	@echo "leakage_report fails with no RVT cell, as it should"
	@rm -f $(FLOW_BUILD)/bad_inputs/leakage_all_slvt.odb

# The stage must stop on a copy of the ECO's database in which every RVT
# master has one more shape on its first pin. It stops before it reads the
# parasitics, so the copy has none.
test-leakage-footprint: $(FLOW_BUILD)/5_5_setup.odb
	@mkdir -p $(FLOW_BUILD)/bad_inputs/leakage
	@printf '%s\n' \
	  'read_db $(FLOW_BUILD)/5_5_setup.odb' \
	  'set layer [[ord::get_db_tech] findLayer M1]' \
	  'foreach lib [[ord::get_db] getLibs] {' \
	  '  foreach master [$$lib getMasters] {' \
	  '    if {![string match *_ASAP7_75t_R [$$master getName]]} continue' \
	  '    set mpin [lindex [[lindex [$$master getMTerms] 0] getMPins] 0]' \
	  '    odb::dbBox_create $$mpin $$layer 0 0 18 18' \
	  '  }' \
	  '}' \
	  'write_db $(FLOW_BUILD)/bad_inputs/leakage/5_5_setup.odb' \
	  | openroad -no_init -exit > $(FLOW_LOGS)/leakage_pin_shape.log 2>&1
	@! $(stage_env) $(typical_libs) FLOW_BUILD=$(FLOW_BUILD)/bad_inputs/leakage $(OPENROAD) flow/leakage.tcl \
	  > $(FLOW_LOGS)/test_leakage_footprint.log 2>&1
	@grep "has other pin or obstruction shapes than" $(FLOW_LOGS)/test_leakage_footprint.log
	@echo "the leakage stage stops on a twin with another pin shape, as it should"
	@rm -rf $(FLOW_BUILD)/bad_inputs/leakage

test-leakage: test-leakage-report test-leakage-footprint
