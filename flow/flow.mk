# Physical flow of moonfish_lsr: ORFS synthesis, then our own OpenROAD stages

FLOW_BUILD ?= build/flow
FLOW_LOGS = $(FLOW_BUILD)/logs
RTL_DIR ?= rtl

# Plain DFFHQx4 has no scan twin, so it joins the platform's list here: the
# platform overwrites DONT_USE_CELLS when the design config sets it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
  RTL_DIR=$(abspath $(RTL_DIR)) \
  DONT_USE_CELLS="$(DONT_USE)"
SYNTH_ODB = $(FLOW_BUILD)/orfs/results/asap7/moonfish_lsr/base/1_synth.odb

orfs_var = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

OPENROAD = openroad -threads 4 -no_init -exit
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# Settings that every stage reads
stage_env = FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  SLOW_LIBS="$(call orfs_var,WC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)" \
  FAST_LIBS="$(call orfs_var,BC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)" \
  TAP_CELL=$(call orfs_var,TAP_CELL_NAME) \
  DONT_USE="$(DONT_USE)"

# Synthesis. ORFS makes 1_2_yosys.v and 1_2_yosys.sdc in one rule that is
# not grouped, so under make -j both would run Yosys in the same folder at
# once (seen: a corrupt memory dump); its own make gets one job.
$(SYNTH_ODB): flow/config.mk $(SDC_FILES) $(wildcard $(RTL_DIR)/*.sv)
	@mkdir -p $(FLOW_LOGS)
	@echo "synth: $(RTL_DIR)"
	@$(ORFS) -j1 synth > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -30 $(FLOW_LOGS)/1_synth.log; exit 1)

$(FLOW_BUILD)/1_synth.rpt: $(SYNTH_ODB) flow/synth_report.tcl flow/common.tcl
	@$(stage_env) SYNTH_ODB=$(SYNTH_ODB) $(OPENROAD) flow/synth_report.tcl > $(FLOW_LOGS)/1_synth_report.log 2>&1 \
	  || (tail -30 $(FLOW_LOGS)/1_synth_report.log; exit 1)
	@cat $@

# One rule for each of our stages: database, previous database, script
define stage
$(FLOW_BUILD)/$(1).odb: $(2) flow/$(3).tcl flow/common.tcl $(SDC_FILES)
	@mkdir -p $(FLOW_LOGS)
	@echo "$(1)"
	@$$(stage_env) SYNTH_ODB=$(SYNTH_ODB) $(OPENROAD) flow/$(3).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || (tail -30 $(FLOW_LOGS)/$(1).log; exit 1)
	@grep -h "^flow:" $(FLOW_LOGS)/$(1).log || true
endef

$(eval $(call stage,2_1_floorplan,$(FLOW_BUILD)/1_synth.rpt,floorplan))
$(eval $(call stage,2_2_macros,$(FLOW_BUILD)/2_1_floorplan.odb,macros))
$(eval $(call stage,2_3_pins,$(FLOW_BUILD)/2_2_macros.odb,pins))
$(eval $(call stage,2_4_bands,$(FLOW_BUILD)/2_3_pins.odb,bands))
$(eval $(call stage,2_5_pdn,$(FLOW_BUILD)/2_4_bands.odb,pdn))
$(eval $(call stage,2_6_taps,$(FLOW_BUILD)/2_5_pdn.odb,taps))
$(eval $(call stage,2_7_scan,$(FLOW_BUILD)/2_6_taps.odb,scan))
$(eval $(call stage,3_1_global_place,$(FLOW_BUILD)/2_7_scan.odb,global_place))
$(eval $(call stage,3_2_scan_chains,$(FLOW_BUILD)/3_1_global_place.odb,scan_chains))
$(eval $(call stage,3_3_detail_place,$(FLOW_BUILD)/3_2_scan_chains.odb,detail_place))

# Floorplan and scan targets, held by our own check
check_env = FLOORPLAN_ODB=$(FLOW_BUILD)/2_1_floorplan.odb \
  MIN_ROUTING_LAYER=$(call orfs_var,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call orfs_var,MAX_ROUTING_LAYER)

.PHONY: check-floorplan test-check-floorplan ci-flow early

check-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/3_2_scan_chains.odb
	@$(check_env) PLACED_ODB=$(FLOW_BUILD)/3_2_scan_chains.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^check_floorplan:" $(FLOW_LOGS)/check_floorplan.log; exit $$status

# The check must fail on a copy of the layout with one read-port pin moved to
# the east edge, and on one with chain 3 cut. The cut is made 1000 flops
# before scan_out[3], walking back through each flop's SI and each buffer's
# input, and leaves that flop's SI on a net of its own.
test-check-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/3_2_scan_chains.odb
	@printf '%s\n' \
	  'read_db $(FLOW_BUILD)/3_2_scan_chains.odb' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'place_pin -pin_name rd_arvalid -layer M4 -location [list [ord::dbu_to_microns [$$die xMax]] 50] -force_to_die_boundary' \
	  'write_db $(FLOW_BUILD)/moved_pin.odb' \
	  | openroad -no_init > $(FLOW_LOGS)/moved_pin.log 2>&1
	@! $(check_env) PLACED_ODB=$(FLOW_BUILD)/moved_pin.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_moved_pin.log 2>&1
	@grep -q "MISS port rd_arvalid is not on the west edge" $(FLOW_LOGS)/check_moved_pin.log
	@echo "check_floorplan fails on a moved pin, as it should"
	@rm -f $(FLOW_BUILD)/moved_pin.odb
	@rm -f $(FLOW_BUILD)/broken_chain.odb
	@printf '%s\n' \
	  'read_db $(FLOW_BUILD)/3_2_scan_chains.odb' \
	  'set block [ord::get_db_block]' \
	  'set net [[$$block findBTerm {scan_out[3]}] getNet]' \
	  'set flops 0' \
	  'while {$$flops < 1000} {' \
	  '  set inst ""' \
	  '  foreach iterm [$$net getITerms] {if {[$$iterm isOutputSignal]} {set inst [$$iterm getInst]}}' \
	  '  if {[string match SDFH* [[$$inst getMaster] getName]]} {incr flops; set net [[$$inst findITerm SI] getNet]} else {set net [[$$inst findITerm A] getNet]}' \
	  '}' \
	  '[$$inst findITerm SI] disconnect' \
	  '[$$inst findITerm SI] connect [odb::dbNet_create $$block broken_chain]' \
	  'write_db $(FLOW_BUILD)/broken_chain.odb' \
	  | openroad -no_init > $(FLOW_LOGS)/broken_chain.log 2>&1
	@! $(check_env) PLACED_ODB=$(FLOW_BUILD)/broken_chain.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_broken_chain.log 2>&1
	@grep -q "MISS chain 3 stops after [0-9]* flops" $(FLOW_LOGS)/check_broken_chain.log
	@echo "check_floorplan fails on a broken scan chain, as it should"
	@rm -f $(FLOW_BUILD)/broken_chain.odb

# Continuous integration: synthesis through scan chain stitching and its checks
ci-flow: $(FLOW_BUILD)/3_2_scan_chains.odb check-floorplan test-check-floorplan

# Sign-off's early run on the placed design
early: $(FLOW_BUILD)/3_3_detail_place.odb
	signoff run signoff/moonfish_lsr.toml --early $<

# Back end: scan chains, clock tree, repair, routing
$(eval $(call stage,4_1_clock_tree,$(FLOW_BUILD)/3_3_detail_place.odb,clock_tree))
$(eval $(call stage,4_2_repair,$(FLOW_BUILD)/4_1_clock_tree.odb,repair))
$(eval $(call stage,4_3_shift_hold,$(FLOW_BUILD)/4_2_repair.odb,shift_hold))
$(eval $(call stage,4_4_clock_slew,$(FLOW_BUILD)/4_3_shift_hold.odb,clock_slew))
$(FLOW_BUILD)/4_4_clock_slew.odb: flow/port_clock.tcl
$(eval $(call stage,5_1_global_route,$(FLOW_BUILD)/4_4_clock_slew.odb,global_route))
$(eval $(call stage,5_2_antennas,$(FLOW_BUILD)/5_1_global_route.odb,antennas))

stage_env += FILL_CELLS="$(call orfs_var,FILL_CELLS)"
$(eval $(call stage,5_3_fill,$(FLOW_BUILD)/5_2_antennas.odb,fill))

# Detailed routing takes most of the run and runs alone, so it gets most of
# the machine: at 8 threads its first pass alone took 70 minutes (run 04).
ROUTE_THREADS ?= 12
$(FLOW_BUILD)/5_4_detail_route.odb: $(FLOW_BUILD)/5_3_fill.odb flow/detail_route.tcl flow/common.tcl
	@echo "5_4_detail_route"
	@$(stage_env) openroad -threads $(ROUTE_THREADS) -no_init -exit flow/detail_route.tcl \
	  > $(FLOW_LOGS)/5_4_detail_route.log 2>&1 || (tail -30 $(FLOW_LOGS)/5_4_detail_route.log; exit 1)
	@grep -h "^flow:" $(FLOW_LOGS)/5_4_detail_route.log || true

include flow/eco.mk
include flow/leakage.mk

# Final database, DEF, netlist and parasitics. ECO=0 takes the routed
# database as it is, so that sign-off can judge it before the ECO, and
# LEAKAGE=0 takes the ECO's database, with its setup recovery, before the
# leakage swaps.
ifeq ($(ECO),0)
FINAL_INPUT = $(FLOW_BUILD)/5_4_detail_route.odb
else ifeq ($(LEAKAGE),0)
FINAL_INPUT = $(FLOW_BUILD)/5_5_setup.odb
else
FINAL_INPUT = $(FLOW_BUILD)/5_6_leakage.odb
endif
stage_env += FINAL_INPUT=$(FINAL_INPUT)
$(eval $(call stage,final,$(FINAL_INPUT),final))
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb

# GDS
# The .lyt names its LEFs relative to the DEF's folder; streamed with LEF
# paths that do not resolve, the GDS loses its vias with only a warning.
$(FLOW_BUILD)/klayout.lyt: $(FLOW_BUILD)/final.def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(call orfs_var,KLAYOUT_TECH_FILE) --output $@ \
	  --lef-files $(call orfs_var,TECH_LEF) $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS) \
	  --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/klayout.lyt
	@echo "gds"
	@GDS_ALLOW_EMPTY='$(call orfs_var,GDS_ALLOW_EMPTY)' klayout -zz \
	  -rd design_name=moonfish_lsr -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(call orfs_var,GDS_FILES)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 \
	  || (tail -30 $(FLOW_LOGS)/gds.log; rm -f $@; exit 1)
	@! grep -q "^\[ERROR\]\|WARN.*[Vv]ia" $(FLOW_LOGS)/gds.log || (grep "ERROR\|WARN" $(FLOW_LOGS)/gds.log | head; rm -f $@; exit 1)
	@ls -l $@

include flow/views.mk

# Own checks on the final layout
REPORTS = $(FLOW_BUILD)/reports
SRAM_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv

.PHONY: scan-shift clock-report vt-mix utilization-report final-floorplan own-checks \
  test-scan-shift test-clock-report test-vt-mix test-utilization-report test-final-floorplan test-own-checks

scan-shift: $(FLOW_BUILD)/final.v
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 scripts/scan_shift.py $< \
	  --work $(FLOW_BUILD)/scan_shift --sram-models $(SRAM_MODELS)

# One corner a session, each against the routed parasitics
clock_libs_SS = $(call orfs_var,WC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)
clock_libs_TT = $(call orfs_var,TC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)
clock_libs_FF = $(call orfs_var,BC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)
clock_report = ODB=$(1) SPEF=$(2) CORNER=$(3) LIBS="$(clock_libs_$(3))" REPORT=$(4) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) scripts/clock_report.tcl

final_clock_report = $(call clock_report,$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/final.spef,$(1),$(REPORTS)/clock_$(1).rpt) \
  > $(FLOW_LOGS)/clock_report_$(1).log 2>&1 || status=1; grep "^clock_report:" $(FLOW_LOGS)/clock_report_$(1).log

clock-report: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef
	@mkdir -p $(REPORTS)
	@status=0; $(call final_clock_report,SS); $(call final_clock_report,TT); $(call final_clock_report,FF); \
	  exit $$status

vt-mix: $(FLOW_BUILD)/final.odb
	@mkdir -p $(REPORTS)
	@ODB=$< REPORT=$(REPORTS)/vt_mix.rpt $(OPENROAD) scripts/vt_mix.tcl > $(FLOW_LOGS)/vt_mix.log 2>&1; \
	  status=$$?; grep "^vt_mix:" $(FLOW_LOGS)/vt_mix.log; exit $$status

utilization-report: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/final.odb
	@mkdir -p $(REPORTS)
	@FLOORPLAN_ODB=$(FLOW_BUILD)/2_1_floorplan.odb FINAL_ODB=$(FLOW_BUILD)/final.odb REPORT=$(REPORTS)/utilization.rpt \
	  $(OPENROAD) scripts/utilization.tcl > $(FLOW_LOGS)/utilization.log 2>&1; \
	  status=$$?; grep "^utilization:" $(FLOW_LOGS)/utilization.log; exit $$status

# Pin sides, M7 bands and routing layers, held again on the routed layout
final-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def
	@$(check_env) PLACED_ODB=$(FLOW_BUILD)/final.odb ROUTED_DEF=$(FLOW_BUILD)/final.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_final_floorplan.log 2>&1; \
	  status=$$?; grep "^check_floorplan:" $(FLOW_LOGS)/check_final_floorplan.log; exit $$status

# Each check fails the make run after running all of them
own-checks:
	@status=0; for check in xcheck scan-shift clock-report vt-mix utilization-report final-floorplan; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Each own check must fail on a bad input:
# scan shift on a netlist in which one scan flop's SE is tied low,
test-scan-shift: $(FLOW_BUILD)/final.v
	@mkdir -p $(FLOW_BUILD)/bad_inputs
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); pins = list(re.finditer(r"\.SE\([^)]*\)(?=,\s*\.SI\()", text)); pin = pins[len(pins) // 2]; open(sys.argv[2], "w").write(text[:pin.start()] + ".SE(1'"'"'b0)" + text[pin.end():])' \
	  $< $(FLOW_BUILD)/bad_inputs/tied_enable.v
	@! PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 scripts/scan_shift.py $(FLOW_BUILD)/bad_inputs/tied_enable.v \
	  --work $(FLOW_BUILD)/bad_inputs/scan_shift --sram-models $(SRAM_MODELS) > $(FLOW_LOGS)/test_scan_shift.log 2>&1
	@grep "MISS chain" $(FLOW_LOGS)/test_scan_shift.log
	@echo "scan_shift fails with a scan flop off scan_en, as it should"

# the clock report on the placed database, which has no tree yet,
test-clock-report: $(FLOW_BUILD)/3_2_scan_chains.odb
	@! $(call clock_report,$<,,TT,$(FLOW_BUILD)/bad_inputs_clock_TT.rpt) > $(FLOW_LOGS)/test_clock_report.log 2>&1
	@grep -q "MISS" $(FLOW_LOGS)/test_clock_report.log
	@grep "MISS" $(FLOW_LOGS)/test_clock_report.log | head -3
	@echo "clock_report fails without a clock tree, as it should"

# the Vt mix on a copy with every RVT cell swapped to SLVT,
test-vt-mix: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/bad_inputs
	@printf '%s\n' \
	  'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set name [[$$inst getMaster] getName]' \
	  '  if {[regsub {_ASAP7_75t_R$$} $$name _ASAP7_75t_SL swapped]} {' \
	  '    $$inst swapMaster [[ord::get_db] findMaster $$swapped]' \
	  '  }' \
	  '}' \
	  'write_db $(FLOW_BUILD)/bad_inputs/all_slvt.odb' \
	  | openroad -no_init -exit > $(FLOW_LOGS)/all_slvt.log 2>&1
	@! ODB=$(FLOW_BUILD)/bad_inputs/all_slvt.odb $(OPENROAD) scripts/vt_mix.tcl > $(FLOW_LOGS)/test_vt_mix.log 2>&1
	@grep "MISS RVT" $(FLOW_LOGS)/test_vt_mix.log
	@echo "vt_mix fails with no RVT cell, as it should"
	@rm -f $(FLOW_BUILD)/bad_inputs/all_slvt.odb

# and the utilization report handed the routed database as the floorplan.
test-utilization-report: $(FLOW_BUILD)/final.odb
	@! FLOORPLAN_ODB=$< FINAL_ODB=$< $(OPENROAD) scripts/utilization.tcl > $(FLOW_LOGS)/test_utilization.log 2>&1
	@grep "MISS" $(FLOW_LOGS)/test_utilization.log
	@echo "utilization fails on a layout that does not start at 52%, as it should"

# the routing checks on a copy of the routed DEF with one signal wire moved
# to M8 and one M7 wire moved into the first band (x = 9.0 um),
test-final-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def
	@mkdir -p $(FLOW_BUILD)/bad_inputs
	@awk '/^NETS /{nets=1} \
	  nets && !m8 && /NEW M3 \( [-0-9]+ [-0-9]+ \) \(/{sub(/NEW M3 /, "NEW M8 "); m8=1} \
	  nets && !band && /NEW M7 \( [-0-9]+ [-0-9]+ \) \( \* /{sub(/NEW M7 \( [-0-9]+ /, "NEW M7 ( 9000 "); band=1} {print}' \
	  $(FLOW_BUILD)/final.def > $(FLOW_BUILD)/bad_inputs/bad_routing.def
	@! $(check_env) PLACED_ODB=$(FLOW_BUILD)/final.odb ROUTED_DEF=$(FLOW_BUILD)/bad_inputs/bad_routing.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/test_final_floorplan.log 2>&1
	@grep "MISS net .* has a wire on M8" $(FLOW_LOGS)/test_final_floorplan.log
	@grep "MISS net .* is routed on M7 in a band at x = 9.000" $(FLOW_LOGS)/test_final_floorplan.log
	@echo "check_floorplan fails with a signal wire on M8 and one in an M7 band, as it should"
	@rm -f $(FLOW_BUILD)/bad_inputs/bad_routing.def

test-own-checks: test-xcheck test-scan-shift test-clock-report test-vt-mix test-utilization-report test-final-floorplan
include flow/pictures.mk
