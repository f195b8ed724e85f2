SHELL := /bin/bash

# BUILD and OUT are taken only from the command line or the environment, so that another
# included file that sets them for its own products does not move the hand-off
HANDOFF_BUILD ?= $(if $(filter command line environment,$(origin BUILD)),$(BUILD),build)
HANDOFF_OUT ?= $(if $(filter command line environment,$(origin OUT)),$(OUT),$(HANDOFF_BUILD)/handoff)
HANDOFF_CHECKS ?= $(HANDOFF_OUT)_checks
HANDOFF_LEVELS = mdf_tile mdf_top
HANDOFF_ROLES = slow typical fast
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
# constraints that a change adds after a level's own, as its sign-off reads them
HANDOFF_SDC_EXTRA_mdf_tile ?=
HANDOFF_SDC_EXTRA_mdf_top ?=
# levels whose layout carries spare cells, each of which gets a spare list held against its final
# database; the present layout carries none (the ECO stage that adds them lies outside the build)
HANDOFF_SPARES ?=
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

.PHONY: handoff-views handoff-manifest handoff-run-name handoff-readback handoff-selftest

handoff-run-name:
	@test -n "$(RUN)" || { echo "FAIL handoff: RUN must name the run of the build, e.g. RUN=S4"; exit 1; }

# views of one level
# The SPEF is the one that the level's abstract step extracts from 6_final.odb, the database
# that 6_final.v and the supply netlist are written from. Each mode's SDC has the project's own
# files that it sources written in place, and the reference register of its port budgets named,
# so that it reads outside the checkout and without the sign-off tool.
define handoff_level
HANDOFF_FILES += $(addprefix $(1)/$(1),.gds .lef .v .pg.v $(HANDOFF_ROLES:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc) $(if $(filter $(1),$(HANDOFF_SPARES)),.spares.txt))

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_BUILD)/$(1)/6_final.gds | handoff-run-name
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_BUILD)/$(1)/views/$(1).lef | handoff-run-name
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1)_%.lib: $(HANDOFF_BUILD)/$(1)/views/$(1)_%.lib | handoff-run-name
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1)_%.spef: $(HANDOFF_BUILD)/$(1)/views/$(1)_%.spef | handoff-run-name
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_BUILD)/$(1)/6_final.v | handoff-run-name
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).pg.v: $(HANDOFF_BUILD)/$(1)/6_final.odb scripts/handoff_netlist.tcl | handoff-run-name
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)/logs
	HANDOFF_DB=$$< HANDOFF_NETLIST=$$@ $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl \
	  > $(HANDOFF_CHECKS)/logs/netlist_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECKS)/logs/netlist_$(1).log; rm -f $$@; false; }

# spare cells for metal-only changes, one a line with its place and tie net
$(HANDOFF_OUT)/$(1)/$(1).spares.txt: $(HANDOFF_BUILD)/$(1)/6_final.odb scripts/handoff_spares.tcl scripts/spare_cells.tcl \
  | handoff-run-name
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)/logs
	SPARE_DB=$$< SPARE_LIST=$$@ SPARE_RUN=$(RUN) $(HANDOFF_OPENROAD) scripts/handoff_spares.tcl \
	  > $(HANDOFF_CHECKS)/logs/spares_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECKS)/logs/spares_$(1).log; rm -f $$@; false; }

$(HANDOFF_OUT)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(wildcard constraints/$(1).*.sdc) scripts/handoff_sdc.tcl \
  $(HANDOFF_SDC_EXTRA_$(1)) $(HANDOFF_BUILD)/$(1)/6_final.odb | handoff-run-name
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)/logs
	awk '$$$$1 == "source" && $$$$2 ~ /^constraints\// { \
	  while ((getline line < $$$$2) > 0) print line; \
	  if (close($$$$2) < 0) { print "missing " $$$$2 > "/dev/stderr"; exit 1 }; next } \
	  { print }' $$< $(HANDOFF_SDC_EXTRA_$(1)) > $(HANDOFF_CHECKS)/$(1).$$*.inlined.sdc || { rm -f $$@; false; }
	HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(HANDOFF_BUILD)/$(1)/views HANDOFF_TILE_VIEWS=$(HANDOFF_BUILD)/mdf_tile/views \
	  HANDOFF_DB=$(HANDOFF_BUILD)/$(1)/6_final.odb HANDOFF_SDC_IN=$(HANDOFF_CHECKS)/$(1).$$*.inlined.sdc \
	  HANDOFF_SDC_OUT=$$@ $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_CHECKS)/logs/sdc_$(1)_$$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECKS)/logs/sdc_$(1)_$$*.log; rm -f $$@; false; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# supply nets as DEF, by the grid rules into the same folder
HANDOFF_FILES += $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level)_supply.def)

# per-instance IR of both levels and the die; its summaries stay out of the checkout, so that
# the manifest names a clean commit
HANDOFF_IR_FILES = $(foreach level,tile top die,$(foreach rail,VDD VSS,ir/$(level)_$(rail).txt.gz))
HANDOFF_FILES += $(HANDOFF_IR_FILES)

$(addprefix $(HANDOFF_OUT)/,$(HANDOFF_IR_FILES)) &: $(HANDOFF_BUILD)/mdf_tile/6_final.odb \
  $(HANDOFF_BUILD)/mdf_top/6_final.odb | handoff-run-name
	$(MAKE) --no-print-directory ir-handoff BUILD=$(HANDOFF_BUILD) OUT=$(HANDOFF_OUT)/ir RUN=$(RUN) \
	  SUMMARY=$(HANDOFF_CHECKS)/ir_summary

# every view of both levels, then the manifest of all that the folder holds. Rules that add
# other files to the folder run before it, or handoff-manifest is made again after them.
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py $(HANDOFF_OUT) --run $(RUN) $(HANDOFF_FILES)

handoff-views: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_FILES)) | handoff-run-name
	$(HANDOFF_MANIFEST)

handoff-manifest: | handoff-run-name
	$(HANDOFF_MANIFEST)

# Each view is read back in a session of its own from inside the hand-off folder, so that
# nothing of the checkout stands in for a missing file. The spare list alone is held against the
# level's final database. Every step runs, and any failure, or a step that gives no result,
# fails the whole.
HANDOFF_STEPS = $(foreach level,$(HANDOFF_LEVELS),$(level):views:- $(level):supply:- \
  $(HANDOFF_CORNERS:%=$(level):netlist:%) $(HANDOFF_MODES:%=$(level):sdc:%) \
  $(if $(filter $(level),$(HANDOFF_SPARES)),$(level):spares:-))

handoff-readback:
	@mkdir -p $(HANDOFF_CHECKS)/logs
	@start=$$(date +%s); status=0; \
	test -n "$(PYTHON_EXE)" || { echo "FAIL handoff-readback: PYTHON_EXE, the Python with KLayout, is not set"; status=1; }; \
	step() { \
	  name=$$1; log=$(HANDOFF_CHECKS)/logs/readback_$${1// /_}.log; shift; \
	  "$$@" > $$log 2>&1; code=$$?; \
	  grep -E "^(PASS|FAIL) " $$log; \
	  if [ $$code -ne 0 ] || grep -q "^FAIL " $$log || ! grep -q "^PASS " $$log; then \
	    status=1; \
	    grep -q "^FAIL " $$log || echo "FAIL $$name: exit $$code without a result, see $$log"; \
	  fi; \
	}; \
	step manifest $(PYTHON_EXE) scripts/handoff_readback.py manifest $(HANDOFF_OUT); \
	for level in $(HANDOFF_LEVELS); do \
	  step "gds $$level" $(PYTHON_EXE) scripts/handoff_readback.py gds $(HANDOFF_OUT) $$level; \
	done; \
	for item in $(HANDOFF_STEPS); do \
	  IFS=: read level name detail <<< "$$item"; \
	  label="$$name $$level"; [ "$$detail" = - ] || label="$$label $$detail"; \
	  step "$$label" env HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_LEVEL=$$level HANDOFF_STEP=$$name \
	    HANDOFF_DETAIL=$$detail HANDOFF_DB=$(HANDOFF_BUILD)/$$level/6_final.odb \
	    $(HANDOFF_OPENROAD) scripts/handoff_readback.tcl; \
	done; \
	echo "handoff-readback: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Bad hand-offs, each made from the good one by links and one faulty file. The read-back must
# fail on each with the line given, so that a case which fails for another reason does not count.
HANDOFF_SELFTEST_DIR = $(HANDOFF_CHECKS)/selftest

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	@failed=0; \
	good=$$(realpath $(HANDOFF_OUT)); \
	case_dir() { \
	  rm -rf $(HANDOFF_SELFTEST_DIR)/$$1; \
	  for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_SELFTEST_DIR)/$$1/$$level; \
	    ln -s $$good/$$level/* $(HANDOFF_SELFTEST_DIR)/$$1/$$level/; \
	  done; \
	  echo $(HANDOFF_SELFTEST_DIR)/$$1; \
	}; \
	expect_fail() { \
	  name=$$1; line=$$2; shift 2; \
	  log=$(HANDOFF_SELFTEST_DIR)/$$name.log; \
	  if "$$@" > $$log 2>&1; then \
	    echo "FAIL $$name: the read-back passed a bad hand-off ($$log)"; failed=1; \
	  elif grep -q "^FAIL " $$log && grep -q -E "$$line" $$log; then \
	    echo "PASS $$name: $$(grep -m 1 -E "$$line" $$log)"; \
	  else \
	    echo "FAIL $$name: failed without '$$line' ($$log)"; failed=1; \
	  fi; \
	}; \
	readback() { \
	  env HANDOFF_DIR=$$1 HANDOFF_LEVEL=$$2 HANDOFF_STEP=$$3 HANDOFF_DETAIL=$$4 \
	    HANDOFF_DB=$(HANDOFF_BUILD)/$$2/6_final.odb $(HANDOFF_OPENROAD) scripts/handoff_readback.tcl; \
	}; \
	dir=$$(case_dir handoff_bad_port); \
	rm $$dir/mdf_tile/mdf_tile.func.sdc; \
	cat $(HANDOFF_OUT)/mdf_tile/mdf_tile.func.sdc tests/cases/handoff_bad_port.sdc > $$dir/mdf_tile/mdf_tile.func.sdc; \
	expect_fail handoff_bad_port "^FAIL sdc mdf_tile func: .*egr_parity.* not found" \
	  readback $$dir mdf_tile sdc func; \
	dir=$$(case_dir handoff_sources_file); \
	rm $$dir/mdf_tile/mdf_tile.func.sdc; \
	cat $(HANDOFF_OUT)/mdf_tile/mdf_tile.func.sdc tests/cases/handoff_sources_file.sdc > $$dir/mdf_tile/mdf_tile.func.sdc; \
	expect_fail handoff_sources_file "^FAIL sdc mdf_tile func: .*sources clock_budget.tcl" \
	  readback $$dir mdf_tile sdc func; \
	dir=$$(case_dir handoff_bad_net); \
	rm $$dir/mdf_tile/mdf_tile_ss.spef; \
	cat $(HANDOFF_OUT)/mdf_tile/mdf_tile_ss.spef tests/cases/handoff_bad_net.spef > $$dir/mdf_tile/mdf_tile_ss.spef; \
	expect_fail handoff_bad_net "^FAIL spef mdf_tile ss: .*egr_parity.* not found" \
	  readback $$dir mdf_tile netlist ss; \
	expect_fail handoff_bad_checksum "^FAIL manifest: mdf_tile/mdf_tile.func.sdc sha256" \
	  $(PYTHON_EXE) scripts/handoff_readback.py manifest tests/cases/handoff_bad_checksum; \
	dir=$$(case_dir handoff_bad_top_cell); \
	ln -sf $$good/mdf_tile/mdf_tile.gds $$dir/mdf_top/mdf_top.gds; \
	expect_fail handoff_bad_top_cell "^FAIL gds mdf_top: top cells mdf_tile" \
	  $(PYTHON_EXE) scripts/handoff_readback.py gds $$dir mdf_top; \
	dir=$$(case_dir handoff_no_supply_netlist); \
	rm $$dir/mdf_tile/mdf_tile.pg.v; \
	expect_fail handoff_no_supply_netlist "^FAIL supply mdf_tile: missing mdf_tile/mdf_tile.pg.v" \
	  readback $$dir mdf_tile supply -; \
	if [ -n "$(filter mdf_tile,$(HANDOFF_SPARES))" ]; then \
	  dir=$$(case_dir handoff_spare_moved); \
	  rm $$dir/mdf_tile/mdf_tile.spares.txt; \
	  awk 'NR == FNR { x[$$1] = $$2; y[$$1] = $$3; next } ($$1 in x) { $$3 = x[$$1]; $$4 = y[$$1] } { print }' \
	    tests/cases/handoff_spare_moved.txt $(HANDOFF_OUT)/mdf_tile/mdf_tile.spares.txt > $$dir/mdf_tile/mdf_tile.spares.txt; \
	  expect_fail handoff_spare_moved "^FAIL spares mdf_tile: .*spare_0_0_INVx1 listed as INVx1_ASAP7_75t_L at 1.026 1.08 " \
	    readback $$dir mdf_tile spares -; \
	fi; \
	if [ -n "$(filter mdf_top,$(HANDOFF_SPARES))" ]; then \
	  dir=$$(case_dir handoff_spare_missing); \
	  rm $$dir/mdf_top/mdf_top.spares.txt; \
	  grep -v "^spare_0_0_SDFHx1 " $(HANDOFF_OUT)/mdf_top/mdf_top.spares.txt > $$dir/mdf_top/mdf_top.spares.txt; \
	  expect_fail handoff_spare_missing "^FAIL spares mdf_top: .*spare_0_0_SDFHx1 of the database is missing from the list" \
	    readback $$dir mdf_top spares -; \
	fi; \
	exit $$failed
