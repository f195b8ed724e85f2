TOP_BUILD ?= build/mdf_top
TOP_THREADS = 8
TOP_FLOW = flow/mdf_top
TILE_VIEWS ?= build/mdf_tile/views
TOP_TILE_VIEWS = $(TILE_VIEWS)/mdf_tile.lef $(TILE_VIEWS)/mdf_tile_slow.lib $(TILE_VIEWS)/mdf_tile_fast.lib

TOP_RTL_FILES = $(addprefix rtl/,mdf_sync.sv mdf_reset_sync.sv mdf_clock_gate.sv mdf_header_parser.sv \
                  mdf_spine_stage.sv mdf_ahb_slave.sv mdf_reg_bridge.sv mdf_reg_hub.sv mdf_top.sv)
TOP_SDC = constraints/mdf_top.func.sdc constraints/mdf_top.shift.sdc
TOP_SCRIPTS = $(TOP_FLOW)/setup.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl

# the platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line: DFFHQx4 has no scan twin
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The flow's rule for 1_2_yosys.v and 1_2_yosys.sdc names both files as targets of one recipe
# without grouping them, so a parallel make (make ci runs with -j 4) can start two Yosys runs
# over the same files; one crashed on the other's half-written mem.json. Its make runs serially.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
  TILE_VIEWS=$(TILE_VIEWS) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

# each stage runs in its own session from the project's root, with its time and log kept
TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) TOP_THREADS=$(TOP_THREADS) \
  /usr/bin/time -f "%e s" -o $(TOP_BUILD)/logs/$(1).time \
  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; false; }

# a stage reruns when the content of its inputs changes, not their dates
define top_stamp
	@mkdir -p $(@D) $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top top-synth top-floorplan top-pdn top-place top-bumps top-ir-early top-images top-all \
        top-cts top-grt top-eco top-hold top-route top-gds top-abstract top-signoff top-clean

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb
top-bumps: $(TOP_BUILD)/bumps.toml
top-ir-early: $(TOP_BUILD)/reports/ir_early.txt
top-all: top-place top-bumps top-ir-early
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top: top-gds top-abstract top-bumps top-images

# synthesis against the tile's slow view
$(TOP_BUILD)/stamps/synth: FORCE
	$(call top_stamp,$(TOP_RTL_FILES) $(TOP_SDC) $(TOP_FLOW)/config.mk $(TOP_TILE_VIEWS),$(TOP_DONT_USE))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	$(TOP_ORFS) clean_synth > /dev/null
	/usr/bin/time -f "%e s" -o $(TOP_BUILD)/logs/synth.time $(TOP_ORFS) synth \
	  > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/synth.log; false; }
	cp $(TOP_BUILD)/orfs/results/asap7/mdf_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/mdf_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# floorplan, with the scan swap, the tiles and the pins
$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/1_synth.v FORCE
	$(call top_stamp,$(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_VIEWS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call TOP_OPENROAD,floorplan,$(TOP_FLOW)/floorplan.tcl)

# power grid
$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS))

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(call TOP_OPENROAD,pdn,$(TOP_FLOW)/pdn.tcl)

# placement, scan stitch and repair
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/2_pdn.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/2_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/reports.tcl $(TOP_SCRIPTS) $(TOP_SDC) \
	  $(TOP_TILE_VIEWS))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place
	$(call TOP_OPENROAD,place,$(TOP_FLOW)/place.tcl)
	@cat $(TOP_BUILD)/reports/place_summary.txt

# bump array and feed points
$(TOP_BUILD)/stamps/bumps: $(TOP_BUILD)/2_pdn.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/2_pdn.odb $(TOP_FLOW)/bumps.tcl $(TOP_SCRIPTS))

$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/stamps/bumps
	$(call TOP_OPENROAD,bumps,$(TOP_FLOW)/bumps.tcl)

# early static IR drop of the placed top
$(TOP_BUILD)/stamps/ir_early: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/bumps.toml FORCE
	$(call top_stamp,$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/bumps.toml $(TOP_FLOW)/ir_early.tcl $(TOP_SCRIPTS))

$(TOP_BUILD)/reports/ir_early.txt: $(TOP_BUILD)/stamps/ir_early
	$(call TOP_OPENROAD,ir_early,$(TOP_FLOW)/ir_early.tcl)

# clock trunk, trees and timing repair with them
$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/3_place.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/reports.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC) \
	  $(TOP_TILE_VIEWS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call TOP_OPENROAD,cts,$(TOP_FLOW)/cts.tcl)
	@cat $(TOP_BUILD)/reports/clock_balance.txt $(TOP_BUILD)/reports/cts_summary.txt

# global route and repair on its wires
$(TOP_BUILD)/stamps/grt: $(TOP_BUILD)/4_cts.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/reports.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC) \
	  $(TOP_TILE_VIEWS))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/stamps/grt
	$(call TOP_OPENROAD,grt,$(TOP_FLOW)/grt.tcl)
	@cat $(TOP_BUILD)/reports/grt_summary.txt

# detailed route
$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/route.tcl $(TOP_SCRIPTS))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/stamps/route
	$(call TOP_OPENROAD,route,$(TOP_FLOW)/route.tcl)
	@grep -a "DRT-0199" $(TOP_BUILD)/logs/route.log | tail -n 3

# timing and electrical repair on the extracted routed top
$(TOP_BUILD)/stamps/eco: $(TOP_BUILD)/5_2_route.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/5_2_route.odb flow/common/eco.tcl $(TOP_FLOW)/eco_settings.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_VIEWS))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/stamps/eco
	ECO_SETTINGS=$(TOP_FLOW)/eco_settings.tcl $(call TOP_OPENROAD,eco,flow/common/eco.tcl)
	@cat $(TOP_BUILD)/reports/eco.rpt

top-eco: $(TOP_BUILD)/5_3_eco.odb

# hold rounds on the extracted wires of the ECO stage's route
$(TOP_BUILD)/stamps/hold: $(TOP_BUILD)/5_3_eco.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/5_3_eco.odb flow/common/eco_hold.tcl flow/common/eco.tcl \
	  $(TOP_FLOW)/eco_settings.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_VIEWS))

$(TOP_BUILD)/5_4_hold.odb: $(TOP_BUILD)/stamps/hold
	ECO_SETTINGS=$(TOP_FLOW)/eco_settings.tcl $(call TOP_OPENROAD,hold,flow/common/eco_hold.tcl)
	@cat $(TOP_BUILD)/reports/eco_hold.rpt

top-hold: $(TOP_BUILD)/5_4_hold.odb

# fill, the final database and netlist
$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/5_4_hold.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/5_4_hold.odb $(TOP_FLOW)/final.tcl $(TOP_SCRIPTS))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/final
	$(call TOP_OPENROAD,final,$(TOP_FLOW)/final.tcl)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# GDS, with the routed tile's own GDS as the tiles' cell. The LEF paths in the
# technology file count from the DEF's folder, or the vias are lost.
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TILE_VIEWS)/mdf_tile.lef)
TOP_GDS_CELLS = $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(abspath build/mdf_tile/6_final.gds)

$(TOP_BUILD)/stamps/gds: $(TOP_BUILD)/6_final.def build/mdf_tile/6_final.gds FORCE
	$(call top_stamp,$(TOP_BUILD)/6_final.def $(TOP_LEFS) $(TOP_GDS_CELLS))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	/usr/bin/time -f "%e s" -o $(TOP_BUILD)/logs/gds.time klayout -zz -rd design_name=mdf_top \
	  -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/gds.log; rm -f $@; false; }

# timing views, parasitics and abstract of the routed top for the chip, one corner a session
TOP_VIEW_LIBS = $(foreach corner,slow typical fast,$(TOP_BUILD)/views/mdf_top_$(corner).lib)

$(TOP_BUILD)/stamps/abstract: $(TOP_BUILD)/6_final.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/6_final.odb $(TOP_FLOW)/abstract.tcl constraints/mdf_top.views.sdc \
	  flow/common/kit.tcl flow/common/liberty_supply.tcl $(TOP_TILE_VIEWS))

$(TOP_BUILD)/views/mdf_top_slow.lib: $(TOP_BUILD)/stamps/abstract
	TOP_CORNER=ss $(call TOP_OPENROAD,abstract_ss,$(TOP_FLOW)/abstract.tcl)

$(TOP_BUILD)/views/mdf_top_fast.lib: $(TOP_BUILD)/stamps/abstract | $(TOP_BUILD)/views/mdf_top_slow.lib
	TOP_CORNER=ff $(call TOP_OPENROAD,abstract_ff,$(TOP_FLOW)/abstract.tcl)

$(TOP_BUILD)/views/mdf_top_typical.lib: $(TOP_BUILD)/stamps/abstract | $(TOP_BUILD)/views/mdf_top_fast.lib
	TOP_CORNER=tt $(call TOP_OPENROAD,abstract_tt,$(TOP_FLOW)/abstract.tcl)

top-abstract: $(TOP_VIEW_LIBS)

# pictures of the placed top
$(TOP_BUILD)/stamps/images: $(TOP_BUILD)/3_place.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/3_place.odb $(TOP_FLOW)/images.tcl)

$(TOP_BUILD)/reports/place.png: $(TOP_BUILD)/stamps/images
	QT_QPA_PLATFORM=offscreen $(call TOP_OPENROAD,images,$(TOP_FLOW)/images.tcl)

# pictures of the routed top
$(TOP_BUILD)/stamps/images_route: $(TOP_BUILD)/6_final.odb FORCE
	$(call top_stamp,$(TOP_BUILD)/6_final.odb $(TOP_FLOW)/images_route.tcl)

$(TOP_BUILD)/reports/route_wires.png: $(TOP_BUILD)/stamps/images_route
	TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(TOP_FLOW)/images_route.tcl \
	  > $(TOP_BUILD)/logs/images_route.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/images_route.log; false; }
	@test -s $@ || { grep GUI-0078 $(TOP_BUILD)/logs/images_route.log; false; }

top-images: $(TOP_BUILD)/reports/place.png $(TOP_BUILD)/reports/route_wires.png

# whole sign-off of the routed top; the tile's own run must have passed first
top-signoff: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/6_final.gds
	signoff run signoff/mdf_top.toml --out build/signoff/mdf_top -j 8 $(SIGNOFF_FLAGS)

top-clean:
	rm -rf $(TOP_BUILD)
