TILE_BUILD = build/mdf_tile
TILE_FLOW = flow/mdf_tile
TILE_ORFS_RESULTS = $(TILE_BUILD)/orfs/results/asap7/mdf_tile/base
TILE_ORFS_REPORTS = $(TILE_BUILD)/orfs/reports/asap7/mdf_tile/base
TILE_NETLIST = $(TILE_ORFS_RESULTS)/1_2_yosys.v
TILE_RTL = $(foreach module,mdf_sync mdf_reset_sync mdf_clock_gate mdf_crossbar mdf_filter \
             mdf_equalizer mdf_port_counters mdf_tile_regs mdf_tile,rtl/$(module).sv)
TILE_SDC = constraints/mdf_tile.flow.sdc constraints/mdf_tile.ports.sdc
TILE_KIT = flow/common/kit.tcl

# the platform's list overwrites DONT_USE_CELLS unless it is given on make's command line
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The flow's rule for 1_2_yosys.v and 1_2_yosys.sdc names both files as targets of one recipe
# without grouping them, so a parallel make (make ci runs with -j 4) can start two Yosys runs
# over the same files; one crashed on the other's half-written mem.json. Its make runs serially.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_FLOW)/config.mk \
  WORK_HOME=$(TILE_BUILD)/orfs NUM_CORES=8 VERILOG_FILES="$(TILE_RTL)" DONT_USE_CELLS="$(TILE_DONT_USE)"

# each stage runs in its own session from the project's root, with its time and log kept
TILE_OPENROAD = TILE_BUILD=$(TILE_BUILD) /usr/bin/time -f "%e s" -o $(TILE_BUILD)/logs/$(1).time \
  openroad -exit -no_init $(2) > $(TILE_BUILD)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(TILE_BUILD)/logs/$(1).log; false; }

# A stage reruns when the content of its inputs changes, not their dates: its stamp is
# rewritten only when the inputs' checksum differs.
define tile_stamp
	@mkdir -p $(@D) $(TILE_BUILD)/logs
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-checks tile-floorplan-check tile-early \
        tile-ci tile-cts tile-grt tile-eco tile-route tile-gds tile-abstract tile-ir tile-images tile-signoff \
        tile-clean FORCE
FORCE:

tile: tile-synth tile-place tile-checks tile-floorplan-check tile-gds tile-abstract tile-ir tile-images

# synthesis
$(TILE_BUILD)/stamps/synth: FORCE
	$(call tile_stamp,$(TILE_RTL) $(TILE_FLOW)/config.mk $(TILE_SDC),$(TILE_DONT_USE))

$(TILE_NETLIST): $(TILE_BUILD)/stamps/synth
	$(TILE_ORFS) clean_synth > /dev/null
	/usr/bin/time -f "%e s" -o $(TILE_BUILD)/logs/synth.time $(TILE_ORFS) synth \
	  > $(TILE_BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(TILE_BUILD)/logs/synth.log; false; }
	@mkdir -p $(TILE_BUILD)/reports
	python3 $(TILE_FLOW)/synth_cells.py $(TILE_ORFS_REPORTS)/synth_stat.txt | tee $(TILE_BUILD)/reports/synth_cells.rpt
	cp $@ $(TILE_BUILD)/1_synth.v

# the synthesized netlist that sign-off reads, before the scan swap; it is copied with every
# synthesis, since the later stages read the flow's own copy and would not ask for it
$(TILE_BUILD)/1_synth.v: $(TILE_NETLIST)
	cp $< $@

tile-synth: $(TILE_BUILD)/1_synth.v

# floorplan, with the scan swap and the pins
$(TILE_BUILD)/stamps/floorplan: $(TILE_NETLIST) FORCE
	$(call tile_stamp,$(TILE_NETLIST) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/grid.tcl \
	  $(TILE_FLOW)/settings.tcl flow/common/scan_swap.tcl $(TILE_KIT) $(TILE_SDC))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	TILE_NETLIST=$(TILE_NETLIST) $(call TILE_OPENROAD,floorplan,$(TILE_FLOW)/floorplan.tcl)
	@grep "^floorplan:\|^scan:" $(TILE_BUILD)/logs/floorplan.log

tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

# power grid
$(TILE_BUILD)/stamps/pdn: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/2_floorplan.odb $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/grid.tcl $(TILE_KIT))

$(TILE_BUILD)/2_pdn.odb: $(TILE_BUILD)/stamps/pdn
	$(call TILE_OPENROAD,pdn,$(TILE_FLOW)/pdn.tcl)

tile-pdn: $(TILE_BUILD)/2_pdn.odb

# placement, scan stitch and repair
$(TILE_BUILD)/stamps/place: $(TILE_BUILD)/2_pdn.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/2_pdn.odb $(TILE_FLOW)/place.tcl $(TILE_FLOW)/reports.tcl \
	  $(TILE_FLOW)/settings.tcl flow/common/scan_stitch.tcl $(TILE_KIT) $(TILE_SDC))

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/stamps/place
	$(call TILE_OPENROAD,place,$(TILE_FLOW)/place.tcl)
	@cat $(TILE_BUILD)/reports/place.rpt

tile-place: $(TILE_BUILD)/3_place.odb

# checks on the placed tile: every constraint file matches the design, the modes leave no
# endpoint unconstrained, the placement is legal and every supply pin reaches the grid. Each
# file is read in a session of its own, since OpenSTA can't drop constraints once read.
TILE_CHECK_SDC = $(foreach file,func shift flow views,constraints/mdf_tile.$(file).sdc)

tile-checks: $(TILE_BUILD)/3_place.odb
	@mkdir -p $(TILE_BUILD)/reports
	@status=0; \
	for sdc in $(TILE_CHECK_SDC); do \
	  log=$(TILE_BUILD)/logs/checks_$$(basename $$sdc .sdc).log; \
	  layout=$$([[ $$sdc == *func.sdc ]] && echo 1 || echo 0); \
	  TILE_BUILD=$(TILE_BUILD) TILE_CHECK_SDC=$$sdc TILE_CHECK_LAYOUT=$$layout \
	    openroad -exit -no_init $(TILE_FLOW)/checks.tcl > $$log 2>&1 || status=1; \
	  grep "^check:" $$log || { echo "check: FAIL no result in $$log"; status=1; }; \
	done; \
	exit $$status

# floorplan and scan targets of the specification against the placed tile and its settings
tile-floorplan-check: $(TILE_BUILD)/3_place.odb
	@FLOORPLAN_DB=$(TILE_BUILD)/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(TILE_BUILD)/logs/floorplan_check.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) |items failed" $(TILE_BUILD)/logs/floorplan_check.log \
	  || { echo "FAIL no result in $(TILE_BUILD)/logs/floorplan_check.log"; status=1; }; \
	exit $$status

# constraints and taps against the sign-off configuration, before routing
tile-early: $(TILE_BUILD)/3_place.odb
	signoff run signoff/mdf_tile.toml --early $(TILE_BUILD)/3_place.odb --out build/signoff/mdf_tile.early

# continuous integration of the tile: synthesis to placement, the checks and early sign-off
tile-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory tile-synth tile-place tile-checks tile-floorplan-check tile-early \
	  && echo "tile-ci: passed in $$(( $$(date +%s) - start )) s"

# clock tree and timing repair with the tree
$(TILE_BUILD)/stamps/cts: $(TILE_BUILD)/3_place.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/3_place.odb $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/reports.tcl \
	  $(TILE_FLOW)/settings.tcl $(TILE_KIT) $(TILE_SDC))

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/stamps/cts
	$(call TILE_OPENROAD,cts,$(TILE_FLOW)/cts.tcl)
	@cat $(TILE_BUILD)/reports/cts.rpt

tile-cts: $(TILE_BUILD)/4_cts.odb

# global route, repair on its wires and antennas
$(TILE_BUILD)/stamps/grt: $(TILE_BUILD)/4_cts.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/4_cts.odb $(TILE_FLOW)/grt.tcl $(TILE_FLOW)/reports.tcl \
	  $(TILE_FLOW)/settings.tcl $(TILE_KIT) $(TILE_SDC))

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/stamps/grt
	$(call TILE_OPENROAD,grt,$(TILE_FLOW)/grt.tcl)
	@grep "GRT-0096\|GRT-0097\|GRT-0111\|Total " $(TILE_BUILD)/logs/grt.log | tail -n 20

tile-grt: $(TILE_BUILD)/5_1_grt.odb

# detailed route
$(TILE_BUILD)/stamps/route: $(TILE_BUILD)/5_1_grt.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/5_1_grt.odb $(TILE_FLOW)/route.tcl $(TILE_FLOW)/settings.tcl $(TILE_KIT))

$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/stamps/route
	$(call TILE_OPENROAD,route,$(TILE_FLOW)/route.tcl)
	@grep -a "DRT-0199" $(TILE_BUILD)/logs/route.log | tail -n 3

# timing and electrical repair on the extracted routed tile
$(TILE_BUILD)/stamps/eco: $(TILE_BUILD)/5_2_route.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/5_2_route.odb flow/common/eco.tcl $(TILE_FLOW)/eco_settings.tcl \
	  $(TILE_FLOW)/settings.tcl $(TILE_KIT) $(TILE_SDC))

$(TILE_BUILD)/5_3_eco.odb: $(TILE_BUILD)/stamps/eco
	ECO_SETTINGS=$(TILE_FLOW)/eco_settings.tcl $(call TILE_OPENROAD,eco,flow/common/eco.tcl)
	@cat $(TILE_BUILD)/reports/eco.rpt

tile-eco: $(TILE_BUILD)/5_3_eco.odb

# fill, the final database and netlist
$(TILE_BUILD)/stamps/final: $(TILE_BUILD)/5_3_eco.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/5_3_eco.odb $(TILE_FLOW)/final.tcl)

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/stamps/final
	$(call TILE_OPENROAD,final,$(TILE_FLOW)/final.tcl)

$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v: $(TILE_BUILD)/6_final.odb

tile-route: $(TILE_BUILD)/6_final.odb

# GDS, streamed by KLayout with the platform's layer map and the cells kept as instances. The
# LEF paths in the technology file count from the DEF's folder, or the vias are lost.
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TILE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TILE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_GDS_CELLS = $(TILE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TILE_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE_BUILD)/stamps/gds: $(TILE_BUILD)/6_final.def FORCE
	$(call tile_stamp,$(TILE_BUILD)/6_final.def $(TILE_LEFS) $(TILE_GDS_CELLS))

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)
	/usr/bin/time -f "%e s" -o $(TILE_BUILD)/logs/gds.time klayout -zz -rd design_name=mdf_tile \
	  -rd in_def=$(TILE_BUILD)/6_final.def -rd in_files="$(TILE_GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(TILE_BUILD)/6_final.gds -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(TILE_BUILD)/logs/gds.log; rm -f $@; false; }

tile-gds: $(TILE_BUILD)/6_final.gds

# timing views and abstract of the routed tile for the top, one corner a session. The top's
# sign-off names the views by role; the top's flow reads them by corner.
TILE_VIEW_LIBS = $(foreach corner,slow typical fast,$(TILE_BUILD)/views/mdf_tile_$(corner).lib)
TILE_VIEW_COPIES = $(foreach corner,ss tt ff,$(TILE_BUILD)/views/mdf_tile_$(corner).lib)

$(TILE_BUILD)/stamps/abstract: $(TILE_BUILD)/6_final.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/6_final.odb $(TILE_FLOW)/abstract.tcl flow/common/liberty_supply.tcl \
	  constraints/mdf_tile.views.sdc $(TILE_KIT))

$(TILE_BUILD)/views/mdf_tile_slow.lib: $(TILE_BUILD)/stamps/abstract
	TILE_CORNER=ss $(call TILE_OPENROAD,abstract_ss,$(TILE_FLOW)/abstract.tcl)
	cp $@ $(TILE_BUILD)/views/mdf_tile_ss.lib

$(TILE_BUILD)/views/mdf_tile_fast.lib: $(TILE_BUILD)/stamps/abstract | $(TILE_BUILD)/views/mdf_tile_slow.lib
	TILE_CORNER=ff $(call TILE_OPENROAD,abstract_ff,$(TILE_FLOW)/abstract.tcl)
	cp $@ $(TILE_BUILD)/views/mdf_tile_ff.lib

$(TILE_BUILD)/views/mdf_tile_typical.lib: $(TILE_BUILD)/stamps/abstract | $(TILE_BUILD)/views/mdf_tile_fast.lib
	TILE_CORNER=tt $(call TILE_OPENROAD,abstract_tt,$(TILE_FLOW)/abstract.tcl)
	cp $@ $(TILE_BUILD)/views/mdf_tile_tt.lib
	@cat $(TILE_BUILD)/reports/views.rpt

$(TILE_BUILD)/views/mdf_tile.lef $(TILE_VIEW_COPIES): $(TILE_VIEW_LIBS)

tile-abstract: $(TILE_VIEW_LIBS) $(TILE_BUILD)/views/mdf_tile.lef

# early static IR drop of the placed tile; TILE_VCD and TILE_VCD_SCOPE give the workload's activity
$(TILE_BUILD)/stamps/ir: $(TILE_BUILD)/3_place.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/3_place.odb $(TILE_FLOW)/ir_early.tcl constraints/mdf_tile.func.sdc \
	  constraints/mdf_tile.ports.sdc $(TILE_KIT) $(TILE_VCD),$(TILE_VCD_SCOPE))

$(TILE_BUILD)/reports/ir_early.rpt: $(TILE_BUILD)/stamps/ir
	TILE_VCD=$(TILE_VCD) TILE_VCD_SCOPE=$(TILE_VCD_SCOPE) $(call TILE_OPENROAD,ir_early,$(TILE_FLOW)/ir_early.tcl)
	@cat $@

tile-ir: $(TILE_BUILD)/reports/ir_early.rpt

# pictures of the routed tile
$(TILE_BUILD)/stamps/images: $(TILE_BUILD)/6_final.odb FORCE
	$(call tile_stamp,$(TILE_BUILD)/6_final.odb $(TILE_FLOW)/images.tcl)

$(TILE_BUILD)/reports/route_units.png: $(TILE_BUILD)/stamps/images
	TILE_BUILD=$(TILE_BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(TILE_FLOW)/images.tcl \
	  > $(TILE_BUILD)/logs/images.log 2>&1 || { tail -n 30 $(TILE_BUILD)/logs/images.log; false; }
	@test -s $@ || { grep GUI-0078 $(TILE_BUILD)/logs/images.log; false; }

tile-images: $(TILE_BUILD)/reports/route_units.png

# whole sign-off of the routed tile
tile-signoff: $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/6_final.gds
	signoff run signoff/mdf_tile.toml --out build/signoff/mdf_tile -j 8 $(SIGNOFF_FLAGS)

tile-clean:
	rm -rf $(TILE_BUILD)
