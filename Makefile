# moonfish_lsr

.PHONY: synth floorplan place route gds views signoff clean test ci cases model bench xcheck test-xcheck unit-size

include flow/flow.mk

# The ECO's own rules stay out of the release's rules run on the ECO's folder
ifndef ECO_INNER
include flow/slice_crc.mk
include flow/slice_crc_signoff.mk
endif

synth: $(FLOW_BUILD)/1_synth.rpt

floorplan: $(FLOW_BUILD)/2_6_taps.odb

place: $(FLOW_BUILD)/3_3_detail_place.odb

route: $(FLOW_BUILD)/final.odb

gds: $(FLOW_BUILD)/final.gds

views: $(VIEW_FILES)

clean:
	rm -rf $(FLOW_BUILD)

# Verification
model:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 tests/cases/generate.py

bench:
	signoff run signoff/moonfish_lsr.toml --only lock,design,bench --out build/signoff/bench

test: model bench

# Four-state reset check on the RTL, and the same check on a copy in which
# rd_arvalid is ORed with a register that no reset reaches, where it must fail
XCHECK_BUILD = build/xcheck

xcheck:
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 scripts/xcheck.sh $(XCHECK_BUILD)

test-xcheck: xcheck
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  bad, count = re.subn(r"assign rd_arvalid = (.*);", lambda m: "reg unreset_q;\n  always @(posedge clk) unreset_q <= unreset_q;\n  assign rd_arvalid = (" + m.group(1) + ") | unreset_q;", text); \
	  assert count == 1, "rd_arvalid assignment not found"; \
	  open(sys.argv[2], "w").write(bad)' $(XCHECK_BUILD)/lsr_elab.v $(XCHECK_BUILD)/unreset.v
	@! PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 scripts/xcheck.sh $(XCHECK_BUILD)/bad $(XCHECK_BUILD)/unreset.v > $(XCHECK_BUILD)/test_xcheck.log 2>&1
	@grep "XCHECK FAIL" $(XCHECK_BUILD)/test_xcheck.log
	@echo "xcheck fails with a register that no reset reaches, as it should"

ci:
	bash scripts/ci.sh

# Cells, flops and area by unit from the synthesized netlist (the tables in
# the specification, Physical design, Size by unit)
unit-size: $(FLOW_BUILD)/1_synth.rpt
	@mkdir -p $(FLOW_BUILD)/reports
	@ODB=$(SYNTH_ODB) SYNTH_REPORT=$(FLOW_BUILD)/1_synth.rpt REPORT=$(FLOW_BUILD)/reports/unit_size.rpt \
	  LIBS="$(call orfs_var,WC_NLDM_LIB_FILES) $(call orfs_var,ADDITIONAL_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) scripts/unit_size.tcl > $(FLOW_LOGS)/unit_size.log 2>&1; \
	  status=$$?; grep "^unit_size:" $(FLOW_LOGS)/unit_size.log; exit $$status

# Sign-off: the command on the final layout, then our own checks. Both run,
# and either one failing fails the target.
signoff: $(FLOW_BUILD)/final.gds $(VIEW_FILES)
	@status=0; \
	  signoff run signoff/moonfish_lsr.toml -D flow=$(FLOW_BUILD) || status=1; \
	  $(MAKE) --no-print-directory own-checks FLOW_BUILD=$(FLOW_BUILD) || status=1; \
	  exit $$status
