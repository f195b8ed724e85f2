# Release 1.1 is release 1.0's layout, which the frozen flow rebuilds unchanged, with a change made
# as an ECO on its routed databases. The sources of the change are a patched copy, and every
# stage after the change runs the frozen scripts on the ECO's own build folder.
ECO = build/eco
ECO_SOURCE = $(ECO)/source
ECO_TILE = $(ECO)/mdf_tile
ECO_TOP = $(ECO)/mdf_top
ECO_PATCHES = eco/read_clear.patch
ECO_COPIED = rtl tb model design.json designs
ECO_TILE_RTL = $(addprefix $(ECO_SOURCE)/,$(TILE_RTL))
ECO_TILE_VIEWS = $(ECO_TILE)/views

define eco_stamp
	@mkdir -p $(@D) $(@D)/../logs $(@D)/../reports
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# each stage runs in its own session from the project's root, with its time and log kept
ECO_OPENROAD = /usr/bin/time -f "%e s" -o $(2)/logs/$(1).time \
  openroad -exit -no_init $(3) > $(2)/logs/$(1).log 2>&1 || { tail -n 30 $(2)/logs/$(1).log; false; }

.PHONY: eco-source eco-tile eco-tile-synth eco-tile-change eco-tile-eco eco-tile-gds eco-tile-abstract \
        eco-tile-images eco-tile-signoff eco-top eco-top-change eco-top-eco eco-top-gds eco-top-abstract \
        eco-top-images eco-top-signoff

# sources
# The bench reads its files by their paths in design.json, so the copy's lists name the copy.
$(ECO)/stamps/source: FORCE
	$(call eco_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SOURCE)/design.json: $(ECO)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\|model\)/#"$(ECO_SOURCE)/\1/#g' $(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/mdf_tile.json

eco-source: $(ECO_SOURCE)/design.json

# the changed RTL, synthesized only as the equivalence check's reference
eco-tile-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory TILE_BUILD=$(ECO_TILE) TILE_RTL="$(ECO_TILE_RTL)" $(ECO_TILE)/1_synth.v

# tile: release 1.0's routed and repaired database
$(ECO_TILE)/stamps/released: $(TILE_BUILD)/5_3_eco.odb FORCE
	$(call eco_stamp,$(TILE_BUILD)/5_3_eco.odb)

$(ECO_TILE)/released.odb: $(ECO_TILE)/stamps/released
	cp $(TILE_BUILD)/5_3_eco.odb $@

# the read-and-clear patch and the spare cells, placed in free space and routed incrementally
ECO_TILE_ENV = TILE_BUILD=$(ECO_TILE) ECO_SETTINGS=eco/mdf_tile/eco_settings.tcl
ECO_TILE_CHANGE = eco/change.tcl eco/route.tcl eco/procs.tcl eco/mdf_tile/change_settings.tcl eco/mdf_tile/read_clear.tcl \
  eco/mdf_tile/eco_settings.tcl $(TILE_FLOW)/eco_settings.tcl $(TILE_FLOW)/settings.tcl $(TILE_KIT)

$(ECO_TILE)/stamps/change: $(ECO_TILE)/released.odb FORCE
	$(call eco_stamp,$(ECO_TILE)/released.odb $(ECO_TILE_CHANGE))

$(ECO_TILE)/5_2_route.odb: $(ECO_TILE)/stamps/change
	CHANGE_SETTINGS=eco/mdf_tile/change_settings.tcl $(ECO_TILE_ENV) \
	  $(call ECO_OPENROAD,change,$(ECO_TILE),eco/change.tcl)
	@cat $(ECO_TILE)/reports/change.rpt

eco-tile-change: $(ECO_TILE)/5_2_route.odb

# the frozen repair on the extracted changed tile, with the egress budget of release 1.1
$(ECO_TILE)/stamps/eco: $(ECO_TILE)/5_2_route.odb FORCE
	$(call eco_stamp,$(ECO_TILE)/5_2_route.odb flow/common/eco.tcl eco/mdf_tile/eco_settings.tcl \
	  eco/mdf_tile/flow.sdc eco/mdf_tile/egress.sdc $(TILE_FLOW)/eco_settings.tcl $(TILE_FLOW)/settings.tcl \
	  $(TILE_KIT) $(TILE_SDC))

$(ECO_TILE)/5_3_eco.odb: $(ECO_TILE)/stamps/eco
	$(ECO_TILE_ENV) $(call ECO_OPENROAD,eco,$(ECO_TILE),flow/common/eco.tcl)
	@cat $(ECO_TILE)/reports/eco.rpt

eco-tile-eco: $(ECO_TILE)/5_3_eco.odb

# fill and the final database
$(ECO_TILE)/stamps/final: $(ECO_TILE)/5_3_eco.odb FORCE
	$(call eco_stamp,$(ECO_TILE)/5_3_eco.odb $(TILE_FLOW)/final.tcl)

$(ECO_TILE)/6_final.odb: $(ECO_TILE)/stamps/final
	$(ECO_TILE_ENV) $(call ECO_OPENROAD,final,$(ECO_TILE),$(TILE_FLOW)/final.tcl)

$(ECO_TILE)/6_final.def $(ECO_TILE)/6_final.v: $(ECO_TILE)/6_final.odb

# GDS, as the frozen flow streams it
$(ECO_TILE)/stamps/gds: $(ECO_TILE)/6_final.def FORCE
	$(call eco_stamp,$(ECO_TILE)/6_final.def $(TILE_LEFS) $(TILE_GDS_CELLS))

$(ECO_TILE)/6_final.gds: $(ECO_TILE)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_TILE)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(ECO_TILE)
	/usr/bin/time -f "%e s" -o $(ECO_TILE)/logs/gds.time klayout -zz -rd design_name=mdf_tile \
	  -rd in_def=$(ECO_TILE)/6_final.def -rd in_files="$(TILE_GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(ECO_TILE)/6_final.gds -rd tech_file=$(ECO_TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TILE)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_TILE)/logs/gds.log; rm -f $@; false; }

eco-tile-gds: $(ECO_TILE)/6_final.gds

# timing views and abstract, one corner a session
ECO_TILE_VIEW_LIBS = $(foreach corner,slow typical fast,$(ECO_TILE_VIEWS)/mdf_tile_$(corner).lib)

$(ECO_TILE)/stamps/abstract: $(ECO_TILE)/6_final.odb FORCE
	$(call eco_stamp,$(ECO_TILE)/6_final.odb $(TILE_FLOW)/abstract.tcl flow/common/liberty_supply.tcl \
	  constraints/mdf_tile.views.sdc $(TILE_KIT))

$(ECO_TILE_VIEWS)/mdf_tile_slow.lib: $(ECO_TILE)/stamps/abstract
	TILE_CORNER=ss $(ECO_TILE_ENV) $(call ECO_OPENROAD,abstract_ss,$(ECO_TILE),$(TILE_FLOW)/abstract.tcl)
	cp $@ $(ECO_TILE_VIEWS)/mdf_tile_ss.lib

$(ECO_TILE_VIEWS)/mdf_tile_fast.lib: $(ECO_TILE)/stamps/abstract | $(ECO_TILE_VIEWS)/mdf_tile_slow.lib
	TILE_CORNER=ff $(ECO_TILE_ENV) $(call ECO_OPENROAD,abstract_ff,$(ECO_TILE),$(TILE_FLOW)/abstract.tcl)
	cp $@ $(ECO_TILE_VIEWS)/mdf_tile_ff.lib

$(ECO_TILE_VIEWS)/mdf_tile_typical.lib: $(ECO_TILE)/stamps/abstract | $(ECO_TILE_VIEWS)/mdf_tile_fast.lib
	TILE_CORNER=tt $(ECO_TILE_ENV) $(call ECO_OPENROAD,abstract_tt,$(ECO_TILE),$(TILE_FLOW)/abstract.tcl)
	cp $@ $(ECO_TILE_VIEWS)/mdf_tile_tt.lib
	@cat $(ECO_TILE)/reports/views.rpt

$(ECO_TILE_VIEWS)/mdf_tile.lef: $(ECO_TILE_VIEW_LIBS)

eco-tile-abstract: $(ECO_TILE_VIEW_LIBS) $(ECO_TILE_VIEWS)/mdf_tile.lef

$(ECO_TILE)/stamps/images: $(ECO_TILE)/6_final.odb FORCE
	$(call eco_stamp,$(ECO_TILE)/6_final.odb $(TILE_FLOW)/images.tcl)

$(ECO_TILE)/reports/route_units.png: $(ECO_TILE)/stamps/images
	TILE_BUILD=$(ECO_TILE) QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(TILE_FLOW)/images.tcl \
	  > $(ECO_TILE)/logs/images.log 2>&1 || { tail -n 30 $(ECO_TILE)/logs/images.log; false; }
	@test -s $@ || { grep GUI-0078 $(ECO_TILE)/logs/images.log; false; }

eco-tile-images: $(ECO_TILE)/reports/route_units.png

eco-tile: eco-tile-synth eco-tile-gds eco-tile-abstract eco-tile-images

eco-tile-signoff: eco-tile-synth $(ECO_TILE)/6_final.gds
	signoff run signoff/mdf_tile_eco.toml --out $(ECO)/signoff/mdf_tile -j 8 $(SIGNOFF_FLAGS)

# top: release 1.0's routed and repaired database
$(ECO_TOP)/stamps/released: $(TOP_BUILD)/5_3_eco.odb FORCE
	$(call eco_stamp,$(TOP_BUILD)/5_3_eco.odb)

$(ECO_TOP)/released.odb: $(ECO_TOP)/stamps/released
	cp $(TOP_BUILD)/5_3_eco.odb $@

# the spare cells, placed in free space of the strip and routed incrementally; the top's RTL is
# unchanged, and its timing is read over the changed tile's views
ECO_TOP_ENV = TOP_BUILD=$(ECO_TOP) TILE_VIEWS=$(ECO_TILE_VIEWS) TOP_THREADS=$(TOP_THREADS) \
  ECO_SETTINGS=$(TOP_FLOW)/eco_settings.tcl
ECO_TOP_VIEWS = $(ECO_TILE_VIEWS)/mdf_tile.lef $(ECO_TILE_VIEWS)/mdf_tile_slow.lib $(ECO_TILE_VIEWS)/mdf_tile_fast.lib
ECO_TOP_CHANGE = eco/change.tcl eco/route.tcl eco/procs.tcl eco/mdf_top/change_settings.tcl $(TOP_FLOW)/eco_settings.tcl \
  $(TOP_SCRIPTS)

$(ECO_TOP)/stamps/change: $(ECO_TOP)/released.odb FORCE
	$(call eco_stamp,$(ECO_TOP)/released.odb $(ECO_TOP_CHANGE))

$(ECO_TOP)/5_2_route.odb: $(ECO_TOP)/stamps/change | $(ECO_TOP_VIEWS)
	CHANGE_SETTINGS=eco/mdf_top/change_settings.tcl $(ECO_TOP_ENV) \
	  $(call ECO_OPENROAD,change,$(ECO_TOP),eco/change.tcl)
	@cat $(ECO_TOP)/reports/change.rpt

eco-top-change: $(ECO_TOP)/5_2_route.odb

$(ECO_TOP)/stamps/eco: $(ECO_TOP)/5_2_route.odb FORCE
	$(call eco_stamp,$(ECO_TOP)/5_2_route.odb flow/common/eco.tcl $(TOP_FLOW)/eco_settings.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC) $(ECO_TOP_VIEWS))

$(ECO_TOP)/5_3_eco.odb: $(ECO_TOP)/stamps/eco
	$(ECO_TOP_ENV) $(call ECO_OPENROAD,eco,$(ECO_TOP),flow/common/eco.tcl)
	@cat $(ECO_TOP)/reports/eco.rpt

eco-top-eco: $(ECO_TOP)/5_3_eco.odb

$(ECO_TOP)/stamps/final: $(ECO_TOP)/5_3_eco.odb FORCE
	$(call eco_stamp,$(ECO_TOP)/5_3_eco.odb $(TOP_FLOW)/final.tcl $(TOP_SCRIPTS))

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/stamps/final
	$(ECO_TOP_ENV) $(call ECO_OPENROAD,final,$(ECO_TOP),$(TOP_FLOW)/final.tcl)

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v: $(ECO_TOP)/6_final.odb

ECO_TOP_LEFS = $(filter-out %/mdf_tile.lef,$(TOP_LEFS)) $(abspath $(ECO_TILE_VIEWS)/mdf_tile.lef)
ECO_TOP_GDS_CELLS = $(filter-out %/6_final.gds,$(TOP_GDS_CELLS)) $(abspath $(ECO_TILE)/6_final.gds)

$(ECO_TOP)/stamps/gds: $(ECO_TOP)/6_final.def $(ECO_TILE)/6_final.gds FORCE
	$(call eco_stamp,$(ECO_TOP)/6_final.def $(ECO_TOP_LEFS) $(ECO_TOP_GDS_CELLS))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_TOP)/klayout.lyt --lef-files $(ECO_TOP_LEFS) --reference-dir $(ECO_TOP)
	/usr/bin/time -f "%e s" -o $(ECO_TOP)/logs/gds.time klayout -zz -rd design_name=mdf_top \
	  -rd in_def=$(ECO_TOP)/6_final.def -rd in_files="$(ECO_TOP_GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(ECO_TOP)/6_final.gds -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/gds.log; rm -f $@; false; }

eco-top-gds: $(ECO_TOP)/6_final.gds

ECO_TOP_VIEW_LIBS = $(foreach corner,slow typical fast,$(ECO_TOP)/views/mdf_top_$(corner).lib)

$(ECO_TOP)/stamps/abstract: $(ECO_TOP)/6_final.odb FORCE
	$(call eco_stamp,$(ECO_TOP)/6_final.odb $(TOP_FLOW)/abstract.tcl constraints/mdf_top.views.sdc \
	  flow/common/kit.tcl flow/common/liberty_supply.tcl $(ECO_TOP_VIEWS))

$(ECO_TOP)/views/mdf_top_slow.lib: $(ECO_TOP)/stamps/abstract
	TOP_CORNER=ss $(ECO_TOP_ENV) $(call ECO_OPENROAD,abstract_ss,$(ECO_TOP),$(TOP_FLOW)/abstract.tcl)

$(ECO_TOP)/views/mdf_top_fast.lib: $(ECO_TOP)/stamps/abstract | $(ECO_TOP)/views/mdf_top_slow.lib
	TOP_CORNER=ff $(ECO_TOP_ENV) $(call ECO_OPENROAD,abstract_ff,$(ECO_TOP),$(TOP_FLOW)/abstract.tcl)

$(ECO_TOP)/views/mdf_top_typical.lib: $(ECO_TOP)/stamps/abstract | $(ECO_TOP)/views/mdf_top_fast.lib
	TOP_CORNER=tt $(ECO_TOP_ENV) $(call ECO_OPENROAD,abstract_tt,$(ECO_TOP),$(TOP_FLOW)/abstract.tcl)

eco-top-abstract: $(ECO_TOP_VIEW_LIBS)

$(ECO_TOP)/stamps/images_route: $(ECO_TOP)/6_final.odb FORCE
	$(call eco_stamp,$(ECO_TOP)/6_final.odb $(TOP_FLOW)/images_route.tcl)

$(ECO_TOP)/reports/route_wires.png: $(ECO_TOP)/stamps/images_route
	TOP_BUILD=$(ECO_TOP) QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(TOP_FLOW)/images_route.tcl \
	  > $(ECO_TOP)/logs/images_route.log 2>&1 || { tail -n 30 $(ECO_TOP)/logs/images_route.log; false; }
	@test -s $@ || { grep GUI-0078 $(ECO_TOP)/logs/images_route.log; false; }

eco-top-images: $(ECO_TOP)/reports/route_wires.png

eco-top: eco-top-gds eco-top-abstract eco-top-images

eco-top-signoff: $(ECO_TOP)/6_final.gds
	signoff run signoff/mdf_top_eco.toml --out $(ECO)/signoff/mdf_top -j 8 $(SIGNOFF_FLAGS)

# The hand-off and the project's own checks judge release 1.1. The grid is release 1.0's, so the
# top's bump feed points and grid log are taken from its frozen build.
release_build = $(if $(filter command line environment,$(origin BUILD)),$(BUILD),$(ECO))
HANDOFF_BUILD = $(release_build)
IR_HANDOFF_BUILD = $(release_build)
INTEGRATION_BUILD = $(release_build)
GRID_BUILD = $(release_build)
HANDOFF_SDC_EXTRA_mdf_tile = eco/mdf_tile/egress.sdc
TARGETS_TILE_DB = $(ECO_TILE)/6_final.odb
TARGETS_TOP_DB = $(ECO_TOP)/6_final.odb
TARGETS_TILE_IR = $(ECO)/signoff/mdf_tile/ir
TARGETS_TOP_IR = $(ECO)/signoff/mdf_top/ir
SCAN_TILE_NETLIST = $(ECO_TILE)/6_final.v
SCAN_TOP_NETLIST = $(ECO_TOP)/6_final.v
FLAT_TOP_NETLIST = $(ECO)/signoff/mdf_top/layout/final.v
FLAT_TOP_PARASITICS = $(ECO)/signoff/mdf_top/parasitics
FLAT_TILE_NETLIST = $(ECO)/signoff/mdf_tile/layout/final.v
FLAT_TILE_PARASITICS = $(ECO)/signoff/mdf_tile/parasitics
FLAT_PLACED_TOP = $(TOP_BUILD)/3_place.v
TARGETS_SELFTEST_TOP_DB = $(TOP_BUILD)/3_place.odb
FOUR_STATE_RTL := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

four-state four-state-faults: $(ECO_SOURCE)/design.json

$(ECO_TOP)/bumps.toml: $(TOP_BUILD)/bumps.toml
	@mkdir -p $(@D)/logs
	cp $< $@
	cp $(TOP_BUILD)/logs/pdn.log $(ECO_TOP)/logs/pdn.log

eco-top: $(ECO_TOP)/bumps.toml
