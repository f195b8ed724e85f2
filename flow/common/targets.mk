TARGETS_DIR ?= build/checks
TARGETS_TILE_DB ?= build/mdf_tile/6_final.odb
TARGETS_TOP_DB ?= build/mdf_top/6_final.odb
TARGETS_TILE_IR ?= build/signoff/mdf_tile/ir
TARGETS_TOP_IR ?= build/signoff/mdf_top/ir
TARGETS_TOP_CELLS ?= $(TARGETS_DIR)/clock_cells_top.txt
TARGETS_OPENROAD = openroad -no_splash -no_init -exit

.PHONY: targets-check targets-selftest

# targets of the specification that sign-off does not measure, on the final databases and the
# sign-off runs' voltage files; every step runs, and any failure fails the whole
targets-check:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/scan_chains_tile.txt $(TARGETS_DIR)/clock_cells_tile.txt $(TARGETS_DIR)/clock_cells_top.txt
	@set -o pipefail; { \
	status=0; \
	step() { "$$@" || status=1; }; \
	tile="TARGETS_LEVEL=tile TARGETS_DB=$(TARGETS_TILE_DB) TARGETS_OUT=$(TARGETS_DIR)"; \
	top="TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_OUT=$(TARGETS_DIR)"; \
	for script in vt_share tile_shape scan_chains clock_cells; do \
	  step env $$tile $(TARGETS_OPENROAD) scripts/$$script.tcl; \
	done; \
	for script in vt_share channels scan_chains clock_cells; do \
	  step env $$top $(TARGETS_OPENROAD) scripts/$$script.tcl; \
	done; \
	step python3 scripts/ir_instances.py tile $(TARGETS_TILE_IR) $(TARGETS_DIR)/ir_instances_tile.csv; \
	step python3 scripts/ir_instances.py top $(TARGETS_TOP_IR) $(TARGETS_DIR)/ir_instances_top.csv; \
	step python3 scripts/clock_buffer_ir.py --tile-ir $(TARGETS_TILE_IR) --top-ir $(TARGETS_TOP_IR) \
	  --tile-cells $(TARGETS_DIR)/clock_cells_tile.txt --top-cells $(TARGETS_TOP_CELLS); \
	exit $$status; \
	} 2>&1 | tee $(TARGETS_DIR)/targets.log

# The bad inputs of tests/cases. Each must make its script exit with a failure and print the
# line given with it, so that a case which fails for another reason (a database that is
# missing, say) does not count.
TARGETS_SELFTEST_TOP_DB ?= build/mdf_top/3_place.odb
TARGETS_SELFTEST_DIR = $(TARGETS_DIR)/selftest

targets-selftest:
	@mkdir -p $(TARGETS_SELFTEST_DIR)
	@failed=0; \
	expect_fail() { \
	  name=$$1; line=$$2; shift 2; \
	  log=$(TARGETS_SELFTEST_DIR)/$$name.log; \
	  if "$$@" > $$log 2>&1; then \
	    echo "FAIL $$name: passed on a bad input ($$log)"; failed=1; \
	  elif grep -q "^FAIL " $$log && grep -q -E "$$line" $$log; then \
	    echo "PASS $$name: $$(grep -m 1 -E "$$line" $$log)"; \
	  else \
	    echo "FAIL $$name: failed without '$$line' ($$log)"; failed=1; \
	  fi; \
	}; \
	tile="TARGETS_LEVEL=tile TARGETS_DB=$(TARGETS_TILE_DB) TARGETS_OUT=$(TARGETS_SELFTEST_DIR)"; \
	top="TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_SELFTEST_TOP_DB) TARGETS_OUT=$(TARGETS_SELFTEST_DIR)"; \
	expect_fail targets_slvt_swap "^FAIL slvt_share_tile [0-9]" \
	  env $$tile TARGETS_FAULT=tests/cases/targets_slvt_swap.tcl $(TARGETS_OPENROAD) scripts/vt_share.tcl; \
	expect_fail targets_slvt_spare_names "^FAIL slvt_share_tile [0-9]" \
	  env $$tile TARGETS_FAULT=tests/cases/targets_slvt_spare_names.tcl $(TARGETS_OPENROAD) scripts/vt_share.tcl; \
	expect_fail targets_tile_wide "^FAIL tile_aspect [0-9]" \
	  env $$tile TARGETS_FAULT=tests/cases/targets_tile_wide.tcl $(TARGETS_OPENROAD) scripts/tile_shape.tcl; \
	expect_fail targets_channel_wide "^FAIL channel_width [0-9]" \
	  env $$top TARGETS_FAULT=tests/cases/targets_channel_wide.tcl $(TARGETS_OPENROAD) scripts/channels.tcl; \
	expect_fail targets_chain_cut "^FAIL scan_chains_tile broken:" \
	  env $$tile TARGETS_FAULT=tests/cases/targets_chain_cut.tcl $(TARGETS_OPENROAD) scripts/scan_chains.tcl; \
	expect_fail targets_chain_short "^FAIL chain_balance_tile [0-9]" \
	  env $$tile TARGETS_FAULT=tests/cases/targets_chain_short.tcl $(TARGETS_OPENROAD) scripts/scan_chains.tcl; \
	expect_fail targets_top_chain_cut "^FAIL scan_chains_top broken:" \
	  env $$top TARGETS_FAULT=tests/cases/targets_top_chain_cut.tcl $(TARGETS_OPENROAD) scripts/scan_chains.tcl; \
	expect_fail targets_ir_no_voltage "header is" \
	  python3 scripts/ir_instances.py case tests/cases/targets_ir_no_voltage $(TARGETS_SELFTEST_DIR)/ir_no_voltage.csv; \
	expect_fail targets_ir_bad_line "unparsed line" \
	  python3 scripts/ir_instances.py case tests/cases/targets_ir_bad_line $(TARGETS_SELFTEST_DIR)/ir_bad_line.csv; \
	expect_fail targets_ir_one_rail "VSS.voltage.csv: no such file" \
	  python3 scripts/ir_instances.py case tests/cases/targets_ir_one_rail $(TARGETS_SELFTEST_DIR)/ir_one_rail.csv; \
	env $$tile $(TARGETS_OPENROAD) scripts/clock_cells.tcl > $(TARGETS_SELFTEST_DIR)/clock_cells_tile.log 2>&1; \
	expect_fail targets_top_ir_hot "^FAIL clock_ir_vdd [0-9]" \
	  python3 scripts/clock_buffer_ir.py --tile-ir $(TARGETS_TILE_IR) --top-ir tests/cases/targets_top_ir_hot \
	    --tile-cells $(TARGETS_SELFTEST_DIR)/clock_cells_tile.txt --top-cells tests/cases/targets_top_ir_hot/clock_cells.txt; \
	expect_fail targets_top_ir_hot_cell "^FAIL cell_ir_vdd [0-9]" \
	  python3 scripts/clock_buffer_ir.py --tile-ir $(TARGETS_TILE_IR) --top-ir tests/cases/targets_top_ir_hot_cell \
	    --tile-cells $(TARGETS_SELFTEST_DIR)/clock_cells_tile.txt --top-cells tests/cases/targets_top_ir_hot_cell/clock_cells.txt; \
	expect_fail targets_top_ir_missing_cell "is not in" \
	  python3 scripts/clock_buffer_ir.py --tile-ir $(TARGETS_TILE_IR) --top-ir tests/cases/targets_top_ir_missing_cell \
	    --tile-cells $(TARGETS_SELFTEST_DIR)/clock_cells_tile.txt --top-cells tests/cases/targets_top_ir_missing_cell/clock_cells.txt; \
	exit $$failed
