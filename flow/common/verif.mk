VERIF_BUILD = build/verif
SCAN_TILE_NETLIST ?= build/mdf_tile/6_final.v
SCAN_TOP_NETLIST ?= build/mdf_top/6_final.v

.PHONY: verif-cells scan-shift scan-shift-tile scan-shift-top scan-shift-faults four-state four-state-faults \
        verif-clean

# cell models from the kit's Liberty at run time; the clock gates come from our own model
VERIF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VERIF_LIBS = $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(VERIF_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
VERIF_CELLS = $(VERIF_BUILD)/cells/cells.v $(VERIF_BUILD)/cells/clock_gates.v

$(VERIF_BUILD)/cells/cells.v: tb/scan/icg_model.v
	@mkdir -p $(@D)
	@test -n "$(VERIF_LIBS)" || { echo "no Liberty files in $(VERIF_LIB_DIR)"; false; }
	@echo "cell models from $(words $(VERIF_LIBS)) Liberty files"
	@yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(VERIF_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"
	@for cell in $$(zgrep -h -o 'cell (ICG[A-Za-z0-9_]*' $(VERIF_LIBS) | cut -c7- | sort -u); do \
	  sed "s/ICG_CELL/$$cell/" tb/scan/icg_model.v; \
	done > $(@D)/clock_gates.v
	@test -s $(@D)/clock_gates.v

$(VERIF_BUILD)/cells/clock_gates.v: $(VERIF_BUILD)/cells/cells.v

verif-cells: $(VERIF_CELLS)

# scan shift through every chain: trace, Icarus run and the comparison of the two
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(VERIF_BUILD)/cells/cells.v --models $(VERIF_BUILD)/cells/clock_gates.v
SCAN_TILE_RUN ?= $(VERIF_BUILD)/scan/tile

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(SCAN_TILE_NETLIST) $(VERIF_CELLS)
	$(SCAN_SHIFT) --tile $(SCAN_TILE_NETLIST) --out $(SCAN_TILE_RUN)

# the tiles are black boxes in the top netlist and are filled with the tile netlist
scan-shift-top: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(VERIF_CELLS)
	$(SCAN_SHIFT) --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) --out $(VERIF_BUILD)/scan/top

# each damaged tile netlist must fail, and for the damage done
SCAN_FAULT_CHAIN = 5

scan-shift-faults: scan-shift-tile
	@for fault in cut bypass spare; do \
	  folder=$(VERIF_BUILD)/scan_fault/$$fault; \
	  python3 tests/cases/verif_scan_cut.py $$fault $(SCAN_FAULT_CHAIN) $(SCAN_TILE_RUN)/trace.json \
	    $(SCAN_TILE_NETLIST) $$folder/mdf_tile.v || exit 1; \
	  if $(SCAN_SHIFT) --tile $$folder/mdf_tile.v --out $$folder > $$folder/run.log 2>&1; then \
	    echo "scan-shift-faults: the $$fault netlist passed"; exit 1; \
	  fi; \
	  case $$fault in \
	    cut) expected="scan_in\[$(SCAN_FAULT_CHAIN)\]: broken" ;; \
	    bypass) expected="is on no chain" ;; \
	    spare) expected="spare_999_999_SDFHx1 is on no chain" ;; \
	  esac; \
	  grep "^FAIL" $$folder/run.log | head -n 3; \
	  grep -q "$$expected" $$folder/run.log \
	    || { echo "scan-shift-faults: the $$fault netlist failed for another reason"; exit 1; }; \
	  echo "scan-shift-faults: the $$fault netlist fails, as it must"; \
	done

# four-state simulation of the RTL, in both release orders (the core first, then the fabric first)
FOUR_STATE = tb/four_state/run.sh
FOUR_STATE_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOUR_STATE_FILTER = $(VERIF_BUILD)/four_state/filter_no_reset/mdf_filter.sv

four-state: $(VERIF_BUILD)/cells/clock_gates.v
	$(FOUR_STATE) $(VERIF_BUILD)/four_state/rtl $< +cycles=300 +cycles=300:+core_edges=24 -- $(FOUR_STATE_RTL)

# a run that skips the core reset, and a filter whose frame state has no reset, must both fail
four-state-faults: $(VERIF_BUILD)/cells/clock_gates.v
	@mkdir -p $(VERIF_BUILD)/four_state
	@if $(FOUR_STATE) $(VERIF_BUILD)/four_state/skip $< +cycles=300:+skip_reset=core -- $(FOUR_STATE_RTL) \
	     > $(VERIF_BUILD)/four_state/skip.log 2>&1; then \
	  echo "four-state-faults: the run without a core reset passed"; exit 1; \
	fi; \
	grep "^FAIL" $(VERIF_BUILD)/four_state/skip.log | head -n 2; \
	grep -q "unknown (core cycle" $(VERIF_BUILD)/four_state/skip.log \
	  || { echo "four-state-faults: the run without a core reset failed for another reason"; exit 1; }; \
	echo "four-state-faults: the run without a core reset fails, as it must"
	python3 tests/cases/verif_filter_no_reset.py rtl/mdf_filter.sv $(FOUR_STATE_FILTER)
	@if $(FOUR_STATE) $(VERIF_BUILD)/four_state/filter_no_reset $< +cycles=300 -- \
	     $(subst rtl/mdf_filter.sv,$(FOUR_STATE_FILTER),$(FOUR_STATE_RTL)) > $(VERIF_BUILD)/four_state/filter.log 2>&1; then \
	  echo "four-state-faults: the filter without a state reset passed"; exit 1; \
	fi; \
	grep "^FAIL" $(VERIF_BUILD)/four_state/filter.log | head -n 2; \
	grep -q "egr_.* is unknown" $(VERIF_BUILD)/four_state/filter.log \
	  || { echo "four-state-faults: the filter without a state reset failed for another reason"; exit 1; }; \
	echo "four-state-faults: the filter without a state reset fails, as it must"

verif-clean:
	rm -rf $(VERIF_BUILD)
