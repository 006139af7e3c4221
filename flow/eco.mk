# Timing ECO on the routed database, with its own incremental routing
$(FLOW_BUILD)/5_4_detail_route.spef: $(FLOW_BUILD)/5_4_detail_route.odb flow/extract.tcl flow/common.tcl
	@echo "5_4_extract"
	@$(stage_env) EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/5_4_extract.log 2>&1 \
	  || (tail -30 $(FLOW_LOGS)/5_4_extract.log; exit 1)

# Repair, fill and held nets, routing of the changed nets alone (a session
# for each region), merge and checks, each in a session of its own. Only
# the router gets the route threads. More regions cut the router's memory
# and cost time (flow/eco_hold.tcl).
ECO_REGIONS ?= 1
ECO_SCRIPTS = flow/eco.tcl flow/port_clock.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/eco_merge.tcl flow/eco_check.tcl flow/eco_wires.tcl
eco_session = $(stage_env) openroad -threads $(2) -no_init -exit flow/$(1).tcl > $(FLOW_LOGS)/5_5_$(1).log 2>&1 \
  || (tail -30 $(FLOW_LOGS)/5_5_$(1).log; exit 1)

$(FLOW_BUILD)/5_5_eco.odb: $(FLOW_BUILD)/5_4_detail_route.odb $(FLOW_BUILD)/5_4_detail_route.spef $(ECO_SCRIPTS) \
    flow/common.tcl $(SDC_FILES)
	@echo "5_5_eco"
	@$(call eco_session,eco,4)
	@ECO_REGIONS=$(ECO_REGIONS) $(call eco_session,eco_hold,4)
	@for region in $$(seq $$(wc -l < $(FLOW_BUILD)/5_5_eco_regions.txt)); do \
	  ECO_REGION=$$region $(stage_env) openroad -threads $(ROUTE_THREADS) -no_init -exit flow/eco_route.tcl \
	    > $(FLOW_LOGS)/5_5_eco_route_$$region.log 2>&1 || { tail -30 $(FLOW_LOGS)/5_5_eco_route_$$region.log; exit 1; }; \
	done
	@$(call eco_session,eco_merge,4)
	@$(call eco_session,eco_check,4)
	@grep -h "^flow:" $(foreach log,eco eco_hold,$(FLOW_LOGS)/5_5_$(log).log) $(FLOW_LOGS)/5_5_eco_route_*.log \
	  $(foreach log,eco_merge eco_check,$(FLOW_LOGS)/5_5_$(log).log) || true

# The checks must fail on a copy of the result in which one untouched net's
# wire has moved by one track, on one in which a changed net has lost its
# wire, and with a router report that lists a violation, holds a line it
# cannot read, or is missing. Each needs a finished ECO with changed nets.
ECO_TEST = $(FLOW_BUILD)/eco_test
eco_check_copy = $(stage_env) ECO_CHECKED=$(ECO_TEST)/checked.odb ECO_RESULT=$(ECO_TEST)/passed.odb \
  $(OPENROAD) flow/eco_check.tcl
eco_damage = $(stage_env) ECO_DAMAGE=$(1) ECO_DAMAGED=$(ECO_TEST)/checked.odb \
  $(OPENROAD) flow/eco_damage.tcl > $(ECO_TEST)/$(1).log 2>&1 || (tail -30 $(ECO_TEST)/$(1).log; exit 1)

.PHONY: test-eco test-eco-untouched test-eco-unrouted test-eco-report

test-eco: test-eco-untouched test-eco-unrouted test-eco-report

test-eco-untouched: $(FLOW_BUILD)/5_5_eco.odb
	@mkdir -p $(ECO_TEST)
	@$(call eco_damage,moved_wire)
	@! $(eco_check_copy) > $(ECO_TEST)/check_moved_wire.log 2>&1
	@grep -q "untouched nets differ from the input" $(ECO_TEST)/check_moved_wire.log
	@echo "eco check fails on a moved untouched wire, as it should"
	@rm -f $(ECO_TEST)/checked.odb

test-eco-unrouted: $(FLOW_BUILD)/5_5_eco.odb
	@mkdir -p $(ECO_TEST)
	@$(call eco_damage,unrouted_net)
	@! $(eco_check_copy) > $(ECO_TEST)/check_unrouted_net.log 2>&1
	@grep -q "changed nets have no wire" $(ECO_TEST)/check_unrouted_net.log
	@echo "eco check fails on a changed net without its wire, as it should"
	@rm -f $(ECO_TEST)/checked.odb

test-eco-report: $(FLOW_BUILD)/5_5_eco.odb
	@mkdir -p $(ECO_TEST)
	@cp $< $(ECO_TEST)/checked.odb
	@printf '%s\n' 'violation type: Short' '	srcs: net:_000001_ net:_000002_' \
	  '	bbox = (1.0000, 1.0000) - (1.0180, 1.0180) on Layer M2' > $(ECO_TEST)/violation.rpt
	@! ECO_ROUTE_REPORT=$(ECO_TEST)/violation.rpt $(eco_check_copy) > $(ECO_TEST)/check_violation.log 2>&1
	@grep -q "reports list 1 violations" $(ECO_TEST)/check_violation.log
	@echo "eco check fails on a router report with a violation, as it should"
	@printf '%s\n' 'violation type: Short' '	srcs: net:_000001_ net:_000002_' \
	  '	bbox = (1.0000, 1.0000) - (1.0180, 1.0180) on Layer M2' '	comment: merged' > $(ECO_TEST)/unparsed.rpt
	@! ECO_ROUTE_REPORT=$(ECO_TEST)/unparsed.rpt $(eco_check_copy) > $(ECO_TEST)/check_unparsed.log 2>&1
	@grep -q "unparsed line" $(ECO_TEST)/check_unparsed.log
	@echo "eco check fails on a router report line it cannot read, as it should"
	@! ECO_ROUTE_REPORT=$(ECO_TEST)/missing.rpt $(eco_check_copy) > $(ECO_TEST)/check_missing.log 2>&1
	@grep -q "is missing" $(ECO_TEST)/check_missing.log
	@echo "eco check fails on a missing router report, as it should"
	@rm -f $(ECO_TEST)/checked.odb
