# ambergris-mdf build
# every product lands under build/, which may be a link to a cache folder

SHELL := /bin/bash
export ROOT := $(CURDIR)
THREADS ?= 8

.PHONY: all test ci ci-flow lint bench mutants mutants-top mutants-tile coverage coverage-top coverage-tile \
        tile-placed-views top-ci top-bumps-config signoff release signoff-checks handoff clean

all: test

-include flow/mdf_tile/mdf_tile.mk
-include flow/mdf_top/mdf_top.mk
-include flow/common/targets.mk
-include flow/common/verif.mk
-include flow/common/flat.mk
-include flow/common/handoff.mk
-include flow/common/grid.mk
-include flow/common/ir_handoff.mk
-include flow/common/integration.mk

# rtl checks
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := model/mdf_model.sv tb/mdf_tb.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module mdf_top tb/kit_models.sv $(RTL_FILES)

bench:
	signoff run signoff/mdf_top.toml --only lock,design,bench --out build/signoff/mdf_top.bench

mutants: mutants-top mutants-tile

mutants-top:
	signoff run signoff/mdf_top.toml --only mutants --out build/signoff/mdf_top.mutants -j 4

mutants-tile:
	signoff run signoff/mdf_tile.toml --only mutants --out build/signoff/mdf_tile.mutants -j 4

coverage: coverage-top coverage-tile

coverage-top:
	signoff run signoff/mdf_top.toml --only coverage --out build/signoff/mdf_top.coverage

coverage-tile:
	signoff run signoff/mdf_tile.toml --only coverage --out build/signoff/mdf_tile.coverage

# the test command named in the README: the bench at both levels
test:
	signoff run signoff/mdf_top.toml --only lock,design,bench --out build/signoff/mdf_top.function
	signoff run signoff/mdf_tile.toml --only lock,design,bench --out build/signoff/mdf_tile.function

# views of the placed tile, for the top's synthesis where the tile is not routed
PLACED_VIEWS = build/mdf_tile/views_placed

$(PLACED_VIEWS)/mdf_tile.lef: build/mdf_tile/3_place.odb flow/mdf_tile/abstract_placed.tcl flow/common/liberty_supply.tcl constraints/mdf_tile.views.sdc
	for corner in ss ff tt; do \
	  TILE_BUILD=build/mdf_tile TILE_CORNER=$$corner openroad -exit -no_init flow/mdf_tile/abstract_placed.tcl \
	    > build/mdf_tile/logs/abstract_placed_$$corner.log 2>&1 \
	    || { tail -n 20 build/mdf_tile/logs/abstract_placed_$$corner.log; exit 1; }; \
	done

tile-placed-views: $(PLACED_VIEWS)/mdf_tile.lef

# the top synthesized against the placed tile's views, and its constraints held
# to the sign-off limits before any layout of the top
top-ci: tile-placed-views
	$(MAKE) --no-print-directory top-synth TILE_VIEWS=$(PLACED_VIEWS) TOP_BUILD=build/mdf_top_ci
	signoff run signoff/mdf_top.toml --early build/mdf_top_ci/1_synth.v -D tile_views=$(PLACED_VIEWS) \
	  --out build/signoff/mdf_top.early

# bump feed points of the top, written into its sign-off configuration
top-bumps-config: build/mdf_top/bumps.toml
	python3 scripts/bumps_to_config.py build/mdf_top/bumps.toml signoff/mdf_top.toml

# continuous integration: the test command, then the mutants and coverage of
# both levels and the four-state simulation beside the tile's flow through
# placement and the early sign-off of both levels
ci: test
	$(MAKE) --no-print-directory -j 4 mutants-top mutants-tile coverage four-state ci-flow

ci-flow:
	$(MAKE) --no-print-directory tile-ci
	$(MAKE) --no-print-directory top-ci

# every level from a clean checkout through sign-off, then the project's own
# checks on the final databases; a failure does not stop the rest, and the time
# of the whole run is kept
signoff:
	@mkdir -p build
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k tile tile-signoff top top-signoff handoff signoff-checks; status=$$?; \
	echo "make signoff: exit $$status after $$(( $$(date +%s) - start )) s" | tee build/signoff_time.txt; \
	exit $$status

# the same run with the sign-off tool's release bars at both levels
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff-checks: targets-selftest targets-check flat-timing flat-selftest scan-shift scan-shift-faults four-state four-state-faults \
  ir-handoff-selftest grid-selftest integration-selftest

# hand-off views of both levels with the supply nets and per-instance IR, their manifest and
# read-back; RUN names the run in each file's header
RUN ?= $(shell git rev-parse --short HEAD)

handoff: tile-abstract top-abstract build/mdf_tile/6_final.gds build/mdf_top/6_final.gds
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory -k handoff-readback handoff-selftest

clean:
	rm -rf build/*
