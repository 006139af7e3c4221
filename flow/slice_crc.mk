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
# netlist for equivalence and the source of the new cells
ECO_SYNTH = $(ECO_BUILD)/flow/orfs/results/asap7/moonfish_lsr/base/1_2_yosys.v

.PHONY: eco-synth

$(ECO_SYNTH): $(ECO_SRC)/.patched flow/config.mk $(SDC_FILES)
	@$(MAKE) --no-print-directory $(ECO_BUILD)/flow/1_synth.rpt FLOW_BUILD=$(ECO_BUILD)/flow RTL_DIR=$(abspath $(ECO_SRC))/rtl

eco-synth: $(ECO_SYNTH)
