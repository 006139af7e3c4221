# Release 1.1: the slice signature ECO on release 1.0's final database

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/slice_crc_rtl.patch eco/slice_crc_bench.patch

.PHONY: eco-source eco-bench

# Patched copy of the RTL, bench, model and cases. 1.0's files stay as they
# are, so that make still builds release 1.0 from them.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py tests/cases/*.py tests/cases/*/*.hex)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-source: $(ECO_SRC)/.patched

eco-bench: $(ECO_SRC)/.patched
	signoff run signoff/moonfish_lsr-slice_crc.toml --only lock,design,bench --out build/signoff/eco_bench

# The patched RTL with the release's synthesis settings: the reference
# netlist for equivalence and the source of the new cells. It has a copy of
# its own with the RTL patch alone, so that a bench change leaves it be.
ECO_SYNTH_SRC = $(ECO_BUILD)/synth_src
ECO_SYNTH = $(ECO_BUILD)/flow/orfs/results/asap7/moonfish_lsr/base/1_2_yosys.v

.PHONY: eco-synth

$(ECO_SYNTH_SRC)/.patched: eco/slice_crc_rtl.patch $(wildcard rtl/*.sv)
	@rm -rf $(ECO_SYNTH_SRC)
	@mkdir -p $(ECO_SYNTH_SRC)
	@cp -r rtl $(ECO_SYNTH_SRC)/
	@patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SYNTH_SRC) < eco/slice_crc_rtl.patch \
	  || { echo "eco: eco/slice_crc_rtl.patch does not apply"; exit 1; }
	@touch $@

$(ECO_SYNTH): $(ECO_SYNTH_SRC)/.patched flow/config.mk $(SDC_FILES)
	@$(MAKE) --no-print-directory $(ECO_BUILD)/flow/1_synth.rpt FLOW_BUILD=$(ECO_BUILD)/flow \
	  RTL_DIR=$(abspath $(ECO_SYNTH_SRC))/rtl

eco-synth: $(ECO_SYNTH)

# Netlist ECO on release 1.0's final database
# The registers that the patched netlist adds or changes, with their cones,
# go into a copy of the final database as new cells (flow/slice_crc_diff.py
# finds them, flow/slice_crc_netlist.tcl places, clocks and stitches them).
# The output folder then holds what the release's ECO routing sessions
# read, and they run there unchanged.
SLICE_CRC_ROUTE = $(ECO_BUILD)/route
SLICE_CRC_LOGS = $(SLICE_CRC_ROUTE)/logs
SLICE_CRC_BASE ?= $(FLOW_BUILD)/orfs/results/asap7/moonfish_lsr/base/1_2_yosys.v
SLICE_CRC_NETLIST ?= $(ECO_SYNTH)
SLICE_CRC_PATCH = $(SLICE_CRC_ROUTE)/slice_crc_patch.txt
# The read-back's patch on the release's read multiplexer
SLICE_CRC_HAND = eco/slice_crc_read.v
SLICE_CRC_ROUTE_THREADS = 8
slice_crc_env = $(stage_env) FLOW_BUILD=$(SLICE_CRC_ROUTE) SLICE_CRC_PATCH=$(SLICE_CRC_PATCH) \
  SLICE_CRC_DIFF_REPORT=$(SLICE_CRC_ROUTE)/reports/slice_crc_diff.rpt SLICE_CRC_INPUT=$(FLOW_BUILD)/final.odb
slice_crc_session = start=$$(date +%s); $(slice_crc_env) $(3) openroad -threads $(2) -no_init -exit flow/$(1).tcl \
  > $(SLICE_CRC_LOGS)/$(1).log 2>&1 || { tail -30 $(SLICE_CRC_LOGS)/$(1).log; exit 1; }; \
  echo "flow: $(1)_seconds $$(($$(date +%s) - start))"

.PHONY: slice-crc-netlist slice-crc-route test-slice-crc test-slice-crc-verify

$(SLICE_CRC_PATCH): $(SLICE_CRC_BASE) $(SLICE_CRC_NETLIST) flow/slice_crc_diff.py flow/slice_crc_registers.txt \
    $(SLICE_CRC_HAND)
	@mkdir -p $(SLICE_CRC_LOGS) $(SLICE_CRC_ROUTE)/reports
	@echo "slice_crc_diff"
	@start=$$(date +%s); python3 flow/slice_crc_diff.py --old $(SLICE_CRC_BASE) --new $(SLICE_CRC_NETLIST) \
	  --registers flow/slice_crc_registers.txt --hand read $(SLICE_CRC_HAND) --patch $@.new \
	  --report $(SLICE_CRC_ROUTE)/reports/slice_crc_diff.rpt \
	  --lef $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS) \
	  --liberty $(call orfs_var,WC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS) \
	  > $(SLICE_CRC_LOGS)/slice_crc_diff.log 2>&1 || { tail -30 $(SLICE_CRC_LOGS)/slice_crc_diff.log; exit 1; }; \
	  echo "flow: slice_crc_diff_seconds $$(($$(date +%s) - start))"
	@grep -h "^flow:" $(SLICE_CRC_LOGS)/slice_crc_diff.log
	@mv $@.new $@

# The netlist stage, its checks, and the floorplan and scan check on its
# result, each in a session of its own. The copy of the final database is
# the reference that flow/eco_check.tcl compares untouched wires with.
$(SLICE_CRC_ROUTE)/5_5_eco_patched.odb: $(FLOW_BUILD)/final.odb $(SLICE_CRC_PATCH) flow/slice_crc_netlist.tcl \
    flow/slice_crc_check.tcl flow/common.tcl flow/eco_wires.tcl scripts/check_floorplan.tcl
	@echo "slice_crc_netlist"
	@rm -f $@
	@cp $(FLOW_BUILD)/final.odb $(SLICE_CRC_ROUTE)/5_4_detail_route.odb
	@$(call slice_crc_session,slice_crc_netlist,4)
	@grep -h "^flow:" $(SLICE_CRC_LOGS)/slice_crc_netlist.log
	@$(call slice_crc_session,slice_crc_check,4,SLICE_CRC_REPORT=$(SLICE_CRC_ROUTE)/reports/slice_crc_netlist.rpt) \
	  || { rm -f $@; exit 1; }
	@grep -h "^flow:" $(SLICE_CRC_LOGS)/slice_crc_check.log
	@$(check_env) PLACED_ODB=$@ ROUTED_DEF=$(SLICE_CRC_ROUTE)/5_5_eco_patched.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE_CRC_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^check_floorplan:" $(SLICE_CRC_LOGS)/check_floorplan.log \
	  | tee -a $(SLICE_CRC_ROUTE)/reports/slice_crc_netlist.rpt; [ $$status -eq 0 ] || rm -f $@; exit $$status

slice-crc-netlist: $(SLICE_CRC_ROUTE)/5_5_eco_patched.odb

# The release's ECO routing sessions on the patched database, as the
# 5_5_eco.odb rule in flow/eco.mk runs them after its own repair session,
# in rounds of a few passes (flow/slice_crc_route.tcl). Where a round leaves
# violations, the held nets that they name lose their wires and the next
# round routes them with the changed nets.
SLICE_CRC_ROUTE_PASSES = 10
SLICE_CRC_ROUTE_ROUNDS = 6

# Routing rounds in folder $(1), with the stage environment $(2), after
# its eco_hold session; none where that found no changed net. A round that
# the router calls clean is merged and checked again by the router's
# checker (flow/slice_crc_verify.tcl), whose markers of held metal against
# new metal clear those held nets for the next round as well.
define slice_crc_rounds
for round in $$(seq $(SLICE_CRC_ROUTE_ROUNDS)); do \
  [ -s $(1)/5_5_eco_regions.txt ] || break; \
  start=$$(date +%s); \
  $(2) ECO_REGION=1 SLICE_CRC_ROUTE_PASSES=$(SLICE_CRC_ROUTE_PASSES) \
    openroad -threads $(SLICE_CRC_ROUTE_THREADS) -no_init -exit flow/slice_crc_route.tcl \
    > $(1)/logs/route_$$round.log 2>&1 || { tail -30 $(1)/logs/route_$$round.log; exit 1; }; \
  echo "flow: slice_crc_route_$${round}_seconds $$(($$(date +%s) - start))"; \
  grep -h "^flow: slice_crc_route_violations" $(1)/logs/route_$$round.log; \
  if [ -s $(1)/5_5_eco_wires_1.txt ]; then \
    $(2) $(OPENROAD) flow/eco_merge.tcl > $(1)/logs/verify_merge_$$round.log 2>&1 \
      || { tail -30 $(1)/logs/verify_merge_$$round.log; exit 1; }; \
    start=$$(date +%s); \
    $(2) SLICE_CRC_VERIFY_REPORT=$(1)/reports/slice_crc_verify_$$round.rpt \
      openroad -threads $(SLICE_CRC_ROUTE_THREADS) -no_init -exit flow/slice_crc_verify.tcl \
      > $(1)/logs/verify_$$round.log 2>&1 || { tail -30 $(1)/logs/verify_$$round.log; exit 1; }; \
    echo "flow: slice_crc_verify_$${round}_seconds $$(($$(date +%s) - start))"; \
    grep -h "^flow:" $(1)/logs/verify_$$round.log; \
    [ -s $(1)/reports/slice_crc_verify_$$round.rpt ] || break; \
    rm -f $(1)/5_5_eco_wires_1.txt; \
    cp $(1)/reports/slice_crc_verify_$$round.rpt $(1)/reports/slice_crc_route_$$round.rpt; \
  else \
    cp $(1)/reports/5_5_eco_drc_1.rpt $(1)/reports/slice_crc_route_$$round.rpt; \
  fi; \
  [ $$round -lt $(SLICE_CRC_ROUTE_ROUNDS) ] || { echo "slice_crc: violations left after $$round rounds"; exit 1; }; \
  $(2) SLICE_CRC_ROUTE_REPORT=$(1)/reports/slice_crc_route_$$round.rpt \
    $(OPENROAD) flow/slice_crc_clear.tcl > $(1)/logs/clear_$$round.log 2>&1 \
    || { tail -30 $(1)/logs/clear_$$round.log; exit 1; }; \
  grep -h "^flow:" $(1)/logs/clear_$$round.log; \
  ECO_REGIONS=1 $(2) $(OPENROAD) flow/eco_hold.tcl > $(1)/logs/eco_hold_$$round.log 2>&1 \
    || { tail -30 $(1)/logs/eco_hold_$$round.log; exit 1; }; \
done
endef

$(SLICE_CRC_ROUTE)/5_5_eco.odb: $(SLICE_CRC_ROUTE)/5_5_eco_patched.odb $(ECO_SCRIPTS) flow/common.tcl \
    flow/slice_crc_route.tcl flow/slice_crc_clear.tcl flow/slice_crc_verify.tcl
	@echo "slice_crc_route"
	@$(call slice_crc_session,eco_hold,4,ECO_REGIONS=1)
	@$(call slice_crc_rounds,$(SLICE_CRC_ROUTE),$(slice_crc_env))
	@$(call slice_crc_session,eco_merge,4)
	@$(call slice_crc_session,eco_check,4)
	@grep -h "^flow:" $(SLICE_CRC_LOGS)/eco_hold*.log $(SLICE_CRC_LOGS)/eco_merge.log $(SLICE_CRC_LOGS)/eco_check.log \
	  2>/dev/null || true

slice-crc-route: $(SLICE_CRC_ROUTE)/5_5_eco.odb

# The netlist comparison must fail with a register list that leaves out
# the read multiplexer's registers, and the checks on a copy of the result
# in which one existing register's clock pin has moved onto a new leaf
# net, and on one in which a cell of the CRC network stands east of the
# last band.
SLICE_CRC_TEST = $(SLICE_CRC_ROUTE)/test
slice_crc_check_copy = $(slice_crc_env) SLICE_CRC_CHECKED=$(SLICE_CRC_TEST)/checked.odb $(OPENROAD) flow/slice_crc_check.tcl

test-slice-crc: $(SLICE_CRC_ROUTE)/5_5_eco_patched.odb
	@mkdir -p $(SLICE_CRC_TEST)
	@grep -v "^read " flow/slice_crc_registers.txt > $(SLICE_CRC_TEST)/registers.txt
	@! python3 flow/slice_crc_diff.py --old $(SLICE_CRC_BASE) --new $(SLICE_CRC_NETLIST) \
	  --registers $(SLICE_CRC_TEST)/registers.txt --patch $(SLICE_CRC_TEST)/patch.txt --report $(SLICE_CRC_TEST)/diff.rpt \
	  --lef $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS) \
	  --liberty $(call orfs_var,WC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS) > $(SLICE_CRC_TEST)/diff.log 2>&1
	@grep "u_ring_node.out_q.* is changed but matches no line" $(SLICE_CRC_TEST)/diff.log
	@echo "slice_crc_diff fails on a register list without the read registers, as it should"
	@sed 's/u_byte17_n (\.A(select), \.B(a1), \.C([^)]*)/u_byte17_n (.A(select), .B(a1), .C(a0 )/' $(SLICE_CRC_HAND) \
	  > $(SLICE_CRC_TEST)/read.v
	@! cmp -s $(SLICE_CRC_HAND) $(SLICE_CRC_TEST)/read.v
	@! python3 flow/slice_crc_diff.py --old $(SLICE_CRC_BASE) --new $(SLICE_CRC_NETLIST) \
	  --registers flow/slice_crc_registers.txt --hand read $(SLICE_CRC_TEST)/read.v --patch $(SLICE_CRC_TEST)/patch.txt \
	  --report $(SLICE_CRC_TEST)/diff.rpt \
	  --lef $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS) \
	  --liberty $(call orfs_var,WC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS) > $(SLICE_CRC_TEST)/read.log 2>&1
	@grep "the new D of u_ring_node.out_q.* differs from the patched netlist's" $(SLICE_CRC_TEST)/read.log
	@echo "slice_crc_diff fails on a read-back patch that reads byte 17 at address 8F as well, as it should"
	@printf '%s\n' \
	  'read_db $<' \
	  'set block [ord::get_db_block]' \
	  'set leaf [$$block findNet slice_crc_clock_net_0]' \
	  'foreach inst [$$block getInsts] {' \
	  '  set clock [$$inst findITerm CLK]' \
	  '  if {[string match SDFH* [[$$inst getMaster] getName]] && ![string match slice_crc* [[$$clock getNet] getName]]} break' \
	  '}' \
	  'puts "[$$inst getName] from [[$$clock getNet] getName] to [$$leaf getName]"' \
	  '$$clock disconnect' \
	  '$$clock connect $$leaf' \
	  'write_db $(SLICE_CRC_TEST)/checked.odb' \
	  | openroad -no_init -exit > $(SLICE_CRC_TEST)/moved_clock.log 2>&1
	@! $(slice_crc_check_copy) > $(SLICE_CRC_TEST)/check_moved_clock.log 2>&1
	@grep "existing registers changed clock net" $(SLICE_CRC_TEST)/check_moved_clock.log
	@echo "slice_crc_check fails on an existing register moved onto a new leaf, as it should"
	@printf '%s\n' \
	  'read_db $<' \
	  'set block [ord::get_db_block]' \
	  'set inst [$$block findInst [lindex [regexp -inline -line {^cell (\S+) \S+ signature$$} [read [open $(SLICE_CRC_PATCH)]]] 1]]' \
	  'set die [$$block getDieArea]' \
	  '$$inst setLocation [expr {[$$die xMax] - 2 * [[$$inst getMaster] getWidth]}] [lindex [$$inst getLocation] 1]' \
	  'write_db $(SLICE_CRC_TEST)/checked.odb' \
	  | openroad -no_init -exit > $(SLICE_CRC_TEST)/east_cell.log 2>&1
	@! $(slice_crc_check_copy) > $(SLICE_CRC_TEST)/check_east_cell.log 2>&1
	@grep "cells of the CRC network lie east" $(SLICE_CRC_TEST)/check_east_cell.log
	@echo "slice_crc_check fails on a CRC cell east of the last band, as it should"
	@rm -f $(SLICE_CRC_TEST)/checked.odb $(SLICE_CRC_TEST)/checked.def

# The check of a clean round must find a held net that is given a copy of
# a changed net's wire
test-slice-crc-verify: $(SLICE_CRC_ROUTE)/5_5_eco.odb
	@mkdir -p $(SLICE_CRC_TEST)
	@printf '%s\n' \
	  'source flow/eco_wires.tcl' \
	  'read_db $(SLICE_CRC_ROUTE)/5_5_eco_merged.odb' \
	  'set block [ord::get_db_block]' \
	  'set changed [read_lines $(SLICE_CRC_ROUTE)/5_5_eco_changed.txt]' \
	  'foreach name $$changed {' \
	  '  set new [$$block findNet $$name]' \
	  '  if {[$$new getWire] ne "NULL" && [llength [wire_shapes [$$new getWire]]] > 4} break' \
	  '}' \
	  'foreach held [$$block getNets] {' \
	  '  if {[$$held getSigType] eq "SIGNAL" && [$$held getWire] ne "NULL" && [$$held getName] ni $$changed} break' \
	  '}' \
	  'set record [wire_record [$$new getWire]]' \
	  'odb::dbWire_destroy [$$held getWire]' \
	  'build_wire $$held $$record' \
	  'puts "copied: [$$new getName] onto [$$held getName]"' \
	  'write_db $(SLICE_CRC_TEST)/verify.odb' \
	  | openroad -no_init -exit > $(SLICE_CRC_TEST)/verify_copy.log 2>&1
	@grep "^copied:" $(SLICE_CRC_TEST)/verify_copy.log
	@$(slice_crc_env) SLICE_CRC_VERIFY_ODB=$(SLICE_CRC_TEST)/verify.odb SLICE_CRC_VERIFY_REPORT=$(SLICE_CRC_TEST)/verify.rpt \
	  openroad -threads $(SLICE_CRC_ROUTE_THREADS) -no_init -exit flow/slice_crc_verify.tcl \
	  > $(SLICE_CRC_TEST)/verify.log 2>&1 || { tail -30 $(SLICE_CRC_TEST)/verify.log; exit 1; }
	@grep "^flow: slice_crc_verify_held_markers" $(SLICE_CRC_TEST)/verify.log
	@held=$$(sed -n 's/^copied: .* onto //p' $(SLICE_CRC_TEST)/verify_copy.log); \
	  grep -qF "net:$$held" $(SLICE_CRC_TEST)/verify.rpt
	@echo "slice_crc_verify reports a held net over a changed net's wire, as it should"
	@rm -f $(SLICE_CRC_TEST)/verify.odb
