SHELL := /bin/bash

# BUILD, OUT, DOC, PICTURE, RUN and COMMIT are taken only from the command line or the
# environment, so that another included file that sets them for its own products does not move
# these
grid_given = $(if $(filter command line environment,$(origin $(1))),$($(1)),$(2))
GRID_BUILD ?= $(call grid_given,BUILD,build)
GRID_OUT ?= $(call grid_given,OUT,$(GRID_BUILD)/grid)
GRID_DOC ?= $(call grid_given,DOC,doc/grid_as_built.rst)
GRID_PICTURE ?= $(call grid_given,PICTURE,doc/images/top_grid.png)
GRID_RUN ?= $(call grid_given,RUN,)
GRID_COMMIT ?= $(call grid_given,COMMIT,$(shell git rev-parse --short HEAD 2>/dev/null))
GRID_LEVELS = mdf_tile mdf_top
GRID_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

# The supply DEFs of the hand-off keep their counts and logs in the hand-off's checks folder,
# because the hand-off's manifest lists every file inside its own folder.
GRID_HANDOFF ?= $(call grid_given,OUT,$(GRID_BUILD)/handoff)
GRID_HANDOFF_WORK ?= $(GRID_HANDOFF)_checks/grid

GRID_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
GRID_TECH_LEF = $(GRID_LEF_DIR)/asap7_tech_1x_201209.lef
GRID_KIT_LEFS = $(GRID_TECH_LEF) $(GRID_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(GRID_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
GRID_LEFS_mdf_tile = $(GRID_KIT_LEFS)
GRID_LEFS_mdf_top = $(GRID_KIT_LEFS) $(GRID_BUILD)/mdf_tile/views/mdf_tile.lef

GRID_DOC_INPUTS = --top-dump $(GRID_OUT)/mdf_top_grid.json --bumps $(GRID_BUILD)/mdf_top/bumps.toml \
  --top-pdn-log $(GRID_BUILD)/mdf_top/logs/pdn.log --signoff-config signoff/mdf_top.toml

.PHONY: grid-doc supply-def grid-selftest

# the grid dump of each level
define grid_dump
$(GRID_OUT)/$(1)_grid.json: $(GRID_BUILD)/$(1)/6_final.odb scripts/grid_as_built.tcl
	@mkdir -p $(GRID_OUT)/logs
	GRID_DB=$$< GRID_DUMP=$$@ $(GRID_OPENROAD) scripts/grid_as_built.tcl > $(GRID_OUT)/logs/dump_$(1).log 2>&1 \
	  || { tail -n 20 $(GRID_OUT)/logs/dump_$(1).log; rm -f $$@; false; }
endef

# A level's supply nets as DEF, with its counts and logs in a working folder. The DEF is read
# back in a fresh session with the level's LEFs and must give every supply wire, via and pin of
# the database, or it is moved aside.
define grid_supply_def
$(2): $(GRID_BUILD)/$(1)/6_final.odb scripts/supply_def.tcl
	@mkdir -p $$(@D) $(3)/logs
	SUPPLY_STEP=write SUPPLY_DB=$$< SUPPLY_DEF=$$@ SUPPLY_COUNTS=$(3)/$(1)_supply.counts \
	  $(GRID_OPENROAD) scripts/supply_def.tcl > $(3)/logs/supply_def_$(1).log 2>&1 \
	  || { tail -n 20 $(3)/logs/supply_def_$(1).log; rm -f $$@; false; }
	SUPPLY_STEP=check SUPPLY_LEFS="$(GRID_LEFS_$(1))" SUPPLY_DEF=$$@ SUPPLY_COUNTS=$(3)/$(1)_supply.counts \
	  $(GRID_OPENROAD) scripts/supply_def.tcl > $(3)/logs/supply_readback_$(1).log 2>&1 \
	  && grep "^PASS supply_def" $(3)/logs/supply_readback_$(1).log \
	  || { tail -n 20 $(3)/logs/supply_readback_$(1).log; mv -f $$@ $(3)/$(1)_supply.def.failed; false; }
endef

$(foreach level,$(GRID_LEVELS),$(eval $(call grid_dump,$(level))))
$(foreach level,$(GRID_LEVELS),$(eval $(call grid_supply_def,$(level),$(GRID_HANDOFF)/$(level)/$(level)_supply.def,$(GRID_HANDOFF_WORK))))

supply-def: $(foreach level,$(GRID_LEVELS),$(GRID_HANDOFF)/$(level)/$(level)_supply.def)

# The picture's DEF of the top is written into the output folder, apart from the hand-off's,
# so that the section can be made without writing anywhere else.
$(eval $(call grid_supply_def,mdf_top,$(GRID_OUT)/mdf_top_supply.def,$(GRID_OUT)))

# the section of the specification and the picture of the top's grid, both written every time
# because they name the run and the commit
grid-doc: $(foreach level,$(GRID_LEVELS),$(GRID_OUT)/$(level)_grid.json) $(GRID_OUT)/mdf_top_supply.def
	$(if $(GRID_RUN),,$(error grid-doc needs the run's name, as in RUN=S4))
	$(if $(GRID_COMMIT),,$(error grid-doc needs the commit, as in COMMIT=d9b11d3))
	@mkdir -p $(dir $(GRID_DOC)) $(dir $(GRID_PICTURE))
	python3 scripts/grid_doc.py --tile-dump $(GRID_OUT)/mdf_tile_grid.json $(GRID_DOC_INPUTS) \
	  --run $(GRID_RUN) --commit $(GRID_COMMIT) --picture $(GRID_PICTURE) --summary $(GRID_OUT)/summary.json --out $(GRID_DOC)
	$(PYTHON_EXE) scripts/grid_picture.py --def $(GRID_OUT)/mdf_top_supply.def --lef $(GRID_TECH_LEF) \
	  --summary $(GRID_OUT)/summary.json $(GRID_PICTURE)

# The bad inputs of tests/cases. Each must make its step exit with a failure and print the line
# given with it, so that a case which fails for another reason does not count.
GRID_SELFTEST_DIR = $(GRID_OUT)/selftest

grid-selftest: $(foreach level,$(GRID_LEVELS),$(GRID_OUT)/$(level)_grid.json)
	@mkdir -p $(GRID_SELFTEST_DIR)
	@failed=0; \
	expect_fail() { \
	  name=$$1; line=$$2; shift 2; \
	  log=$(GRID_SELFTEST_DIR)/$$name.log; \
	  if "$$@" > $$log 2>&1; then \
	    echo "FAIL $$name: passed on a bad input ($$log)"; failed=1; \
	  elif grep -q "^FAIL " $$log && grep -q -E "$$line" $$log; then \
	    echo "PASS $$name: $$(grep -m 1 -E "$$line" $$log)"; \
	  else \
	    echo "FAIL $$name: failed without '$$line' ($$log)"; failed=1; \
	  fi; \
	}; \
	GRID_DB=$(GRID_BUILD)/mdf_tile/6_final.odb GRID_DUMP=$(GRID_SELFTEST_DIR)/grid_bad_pins.json \
	  GRID_FAULT=tests/cases/grid_bad_pins.tcl $(GRID_OPENROAD) scripts/grid_as_built.tcl \
	  > $(GRID_SELFTEST_DIR)/grid_bad_pins_dump.log 2>&1 || rm -f $(GRID_SELFTEST_DIR)/grid_bad_pins.json; \
	expect_fail grid_bad_pins "^FAIL grid_doc: mdf_tile: VSS has no supply pin on M7" \
	  python3 scripts/grid_doc.py --tile-dump $(GRID_SELFTEST_DIR)/grid_bad_pins.json $(GRID_DOC_INPUTS) \
	    --run selftest --commit selftest --picture $(GRID_SELFTEST_DIR)/grid_bad_pins.png \
	    --out $(GRID_SELFTEST_DIR)/grid_bad_pins.rst; \
	expect_fail grid_bad_via "^FAIL supply_def: read_def of tests/cases/grid_bad_via.def" \
	  env SUPPLY_STEP=check SUPPLY_LEFS="$(GRID_LEFS_mdf_tile)" SUPPLY_DEF=tests/cases/grid_bad_via.def \
	    SUPPLY_COUNTS=tests/cases/grid_bad_via.counts $(GRID_OPENROAD) scripts/supply_def.tcl; \
	exit $$failed
