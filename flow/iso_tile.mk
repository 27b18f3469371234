# Comparator tile

LEVELS += iso_tile

iso_tile_RTL := rtl/iso_pkg.sv rtl/iso_clock_gate.sv rtl/iso_pair.sv rtl/iso_tile.sv
iso_tile_SDC := constraints/iso_tile_func.sdc
iso_tile_SDC_PARTS := constraints/iso_tile_common.sdc constraints/iso_tile_shift.sdc

# Floorplan
iso_tile_FLOORPLAN_TCL := flow/tile/floorplan.tcl
iso_tile_FLOORPLAN_SCRIPTS := flow/tile/floorplan.tcl flow/tile/power_grid.tcl flow/tile/pins.tcl \
  flow/common/open.tcl flow/common/scan.tcl $(PNR_HOOKS)
# The die is that of release 1.3, derived in the plan's section on the tile
# outline: the placed cells at 58% utilization in a 2:1 die. The top's rows
# and column pitch follow from it.
iso_tile_FLOORPLAN_SETTINGS := DIE_SIZE CORE_MARGINS PIN_LAYER UNSCANNED
iso_tile_DIE_SIZE := 97.74 48.87
iso_tile_UTILIZATION := 58
iso_tile_ASPECT_RATIO := 2
iso_tile_CORE_MARGINS := 1.35 0.54 0.54 0.54
iso_tile_PIN_LAYER := M5
iso_tile_UNSCANNED :=

# Placement
iso_tile_PLACE_TCL := flow/tile/place.tcl
iso_tile_PLACE_SCRIPTS := flow/tile/place.tcl flow/common/open.tcl flow/common/scan.tcl \
  flow/common/reports.tcl $(PNR_HOOKS)
iso_tile_PLACE_SETTINGS := SCAN_CHAINS UNSCANNED ROUTING_LAYERS PLACE_DENSITY
iso_tile_SCAN_CHAINS := 4
iso_tile_ROUTING_LAYERS := M2 M5
iso_tile_PLACE_DENSITY := 0.62

# Floorplan and scan targets of the placed tile
iso_tile_CHECK_ARGS = --utilization $(iso_tile_UTILIZATION) --aspect $(iso_tile_ASPECT_RATIO) \
  --pin-edge south --top-layer M5 --routing-layers $(iso_tile_ROUTING_LAYERS) \
  --unscanned '$(iso_tile_UNSCANNED)' --chains $(iso_tile_SCAN_CHAINS) \
  --spare-reach $(iso_tile_SPARE_REACH) --tie-fanout $(iso_tile_SPARE_TIE_FANOUT)

$(eval $(call level_stages,iso_tile))

# Spare cells, four clusters on a 2 x 2 grid, each within 40 um of every
# register around it. The mix is derived in the plan's section on spare
# cells.
iso_tile_SPARES_TCL := flow/common/spares.tcl
iso_tile_SPARES_SCRIPTS := flow/common/spares.tcl flow/common/open.tcl $(PNR_HOOKS)
iso_tile_SPARES_SETTINGS := SPARE_PREFIX SPARE_CELLS SPARE_GRID SPARE_REACH SPARE_TIE_FANOUT SPARE_MAX_CLUSTERS
iso_tile_SPARE_PREFIX := $(SPARE_PREFIX)
iso_tile_SPARE_CELLS := SDFHx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R
iso_tile_SPARE_GRID := 2 2
iso_tile_SPARE_REACH := 40
iso_tile_SPARE_TIE_FANOUT := 16
iso_tile_SPARE_MAX_CLUSTERS := 6
$(eval $(call layout_stage,iso_tile,spares,SPARES,place))

# Clock tree, on M5 wire values, then setup repair at SS and hold repair at
# SS and FF against the tree's port budgets
iso_tile_CTS_TCL := flow/tile/cts.tcl
iso_tile_CTS_SCRIPTS := flow/tile/cts.tcl flow/tile/clock_report.tcl flow/common/open.tcl \
  flow/common/reports.tcl $(PNR_HOOKS)
iso_tile_CTS_SETTINGS := CLOCK_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_SKEW CLOCK_SINK_SLEW \
  CLOCK_RULE_LEVELS SETUP_MARGIN HOLD_MARGIN
iso_tile_CLOCK_LAYER := M5
iso_tile_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
iso_tile_CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
iso_tile_CLOCK_SKEW := 30
iso_tile_CLOCK_SINK_SLEW := 60
iso_tile_CLOCK_RULE_LEVELS := full
iso_tile_SETUP_MARGIN := 10
iso_tile_HOLD_MARGIN := 8
$(eval $(call layout_stage,iso_tile,cts,CTS,spares))

# Global route on M2 to M5, with repair on the routed wires
iso_tile_GLOBAL_ROUTE_TCL := flow/tile/global_route.tcl
iso_tile_GLOBAL_ROUTE_SCRIPTS := flow/tile/global_route.tcl flow/tile/clock_report.tcl \
  flow/common/open.tcl flow/common/reports.tcl $(PNR_HOOKS)
iso_tile_GLOBAL_ROUTE_SETTINGS := CLOCK_LAYER ROUTING_LAYERS LAYER_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN
iso_tile_LAYER_ADJUSTMENT := 0.25
$(eval $(call layout_stage,iso_tile,global_route,GLOBAL_ROUTE,cts))

# Detailed route
iso_tile_ROUTE_TCL := flow/tile/route.tcl
iso_tile_ROUTE_SCRIPTS := flow/tile/route.tcl flow/tile/clock_report.tcl flow/common/open.tcl \
  flow/common/reports.tcl $(PNR_HOOKS)
iso_tile_ROUTE_SETTINGS := ROUTING_LAYERS
$(eval $(call layout_stage,iso_tile,route,ROUTE,global_route))

# Filler and decap cells in every gap of the rows
iso_tile_FILL_TCL := flow/tile/fill.tcl
iso_tile_FILL_SCRIPTS := flow/tile/fill.tcl flow/common/open.tcl $(PNR_HOOKS)
iso_tile_FILL_SETTINGS := FILL_CELLS
# Each flavour's implant needs fill of its own flavour beside it
iso_tile_FILL_CELLS := $(foreach vt,$(REPAIR_VT),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 \
  DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(subst S,SL,$(vt))))
$(eval $(call layout_stage,iso_tile,fill,FILL,route))

# Final database, checked and timed on extracted wires
iso_tile_FINAL_TCL := flow/tile/final.tcl
iso_tile_FINAL_SCRIPTS := flow/tile/final.tcl flow/tile/clock_report.tcl flow/common/open.tcl \
  flow/common/reports.tcl $(PNR_HOOKS)
iso_tile_FINAL_SETTINGS :=
$(eval $(call layout_stage,iso_tile,final,FINAL,fill))

# GDS of the final database, streamed with the cells' layouts. The layout
# technology names its LEFs from the DEF's folder.
iso_tile_GDS := $(iso_tile_DIR)/final/iso_tile.gds
iso_tile_CELL_GDS := $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst S,SL,$(vt))_220121a.gds)

$(iso_tile_DIR)/final/klayout.lyt: $(iso_tile_DIR)/final.odb
	@mkdir -p $(@D)
	$(GDS_TECH_WRITE) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(iso_tile_DIR)

$(iso_tile_GDS): $(iso_tile_DIR)/final.odb $(iso_tile_DIR)/final/klayout.lyt scripts/gds_without_time.py
	@echo "== iso_tile: GDS"
	$(GDS_MERGE) -rd design_name=iso_tile -rd in_def=$(iso_tile_DIR)/final.def \
	  -rd in_files="$(iso_tile_CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(iso_tile_DIR)/final/klayout.lyt -rd out_file=$@ \
	  > $(iso_tile_DIR)/gds.log 2>&1 || { tail -20 $(iso_tile_DIR)/gds.log; exit 1; }
	@grep -h "ERROR\|All LEF cells\|No orphan" $(iso_tile_DIR)/gds.log
	$(PYTHON_EXE) scripts/gds_without_time.py $@

# Views for the top: the abstract, and Liberty at each corner, each corner
# in a session of its own with its cells alone on OpenROAD's extraction
iso_tile_VIEW_DIR := $(iso_tile_DIR)/views
iso_tile_VIEW_SDC := constraints/iso_tile_views.sdc
iso_tile_VIEW_CORNERS := ss tt ff
iso_tile_VIEWS := $(iso_tile_VIEW_DIR)/iso_tile.lef \
  $(foreach corner,$(iso_tile_VIEW_CORNERS),$(iso_tile_VIEW_DIR)/iso_tile_$(corner).lib)
view_liberty = $(call liberty,$(REPAIR_VT),$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))))

$(iso_tile_VIEW_DIR)/views.stamp: $(iso_tile_DIR)/final.odb FORCE
	$(call write_stamp,$< flow/tile/abstract.tcl,PNR_VERSION $(KIT_SETTINGS))

$(iso_tile_VIEW_DIR)/iso_tile.lef: $(iso_tile_VIEW_DIR)/views.stamp
	env LEVEL=iso_tile STAGE_DIR=$(iso_tile_DIR) START_STAGE=final VIEW_FILE=$@ \
	  $(PNR_RUN) -log $(iso_tile_VIEW_DIR)/abstract.log flow/tile/abstract.tcl > /dev/null \
	  || { tail -20 $(iso_tile_VIEW_DIR)/abstract.log; exit 1; }

# Extract once with OpenROAD, as for the hand-off SPEF and at sign-off, and
# time every corner's view on that extraction
iso_tile_VIEW_SPEF := $(iso_tile_VIEW_DIR)/iso_tile.spef

$(iso_tile_VIEW_SPEF): $(iso_tile_DIR)/final.odb flow/handoff_spef.tcl
	@mkdir -p $(@D)
	env LEVEL=iso_tile DEF_FILE=$(iso_tile_DIR)/final.def SPEF_FILE=$@ \
	  $(SPEF_RUN) -log $(iso_tile_VIEW_DIR)/spef.log flow/handoff_spef.tcl > /dev/null \
	  || { tail -20 $(iso_tile_VIEW_DIR)/spef.log; exit 1; }

$(iso_tile_VIEW_DIR)/liberty.stamp: $(iso_tile_DIR)/final.odb $(iso_tile_VIEW_SPEF) FORCE
	$(call write_stamp,$< $(iso_tile_VIEW_SPEF) $(iso_tile_VIEW_SDC) $(iso_tile_SDC_PARTS) flow/tile/views.tcl,PNR_VERSION $(KIT_SETTINGS))

$(iso_tile_VIEW_DIR)/iso_tile_%.lib: $(iso_tile_VIEW_DIR)/liberty.stamp
	env LEVEL=iso_tile STAGE_DIR=$(iso_tile_DIR) START_STAGE=final VIEW_CORNER=$* VIEW_BOUND=0 \
	  VIEW_SDC=$(iso_tile_VIEW_SDC) VIEW_FILE=$@ VIEW_SPEF=$(iso_tile_VIEW_SPEF) VIEW_LIBERTY='$(call view_liberty,$*)' \
	  $(PNR_RUN) -log $(iso_tile_VIEW_DIR)/view_$*.log flow/tile/views.tcl > /dev/null \
	  || { tail -20 $(iso_tile_VIEW_DIR)/view_$*.log; exit 1; }
	@grep -h "slowest" $(iso_tile_DIR)/reports/view_$*.clock.rpt

# Views under the crosstalk bound at SS and FF, which the top's repair under
# the bound reads in place of the nominal ones
iso_tile_BOUND_VIEWS := $(foreach corner,ss ff,$(iso_tile_VIEW_DIR)/iso_tile_bound_$(corner).lib)

$(iso_tile_VIEW_DIR)/iso_tile_bound_%.lib: $(iso_tile_VIEW_DIR)/liberty.stamp
	env LEVEL=iso_tile STAGE_DIR=$(iso_tile_DIR) START_STAGE=final VIEW_CORNER=$* VIEW_BOUND=1 \
	  VIEW_SDC=$(iso_tile_VIEW_SDC) VIEW_FILE=$@ VIEW_SPEF=$(iso_tile_VIEW_SPEF) VIEW_LIBERTY='$(call view_liberty,$*)' \
	  $(PNR_RUN) -log $(iso_tile_VIEW_DIR)/view_bound_$*.log flow/tile/views.tcl > /dev/null \
	  || { tail -20 $(iso_tile_VIEW_DIR)/view_bound_$*.log; exit 1; }
	@grep -h "slowest" $(iso_tile_DIR)/reports/view_bound_$*.clock.rpt

# Picture of the routed tile
$(iso_tile_DIR)/route.png: $(iso_tile_DIR)/final.odb flow/tile/route_picture.tcl
	PICTURE_DEF=$(iso_tile_DIR)/final.def PICTURE_FILE=$@ $(VIEW_RUN) -log $(iso_tile_DIR)/route_picture.log \
	  flow/tile/route_picture.tcl > /dev/null

.PHONY: iso_tile-gds iso_tile-views iso_tile-route_picture
iso_tile-gds: $(iso_tile_GDS)
iso_tile-views: $(iso_tile_VIEWS) $(iso_tile_BOUND_VIEWS)
iso_tile-route_picture: $(iso_tile_DIR)/route.png

# Cell count at three particle columns, from a copy of the package
iso_tile_COUNT_DIR := $(iso_tile_DIR)/columns3

.PHONY: iso_tile-count
iso_tile-count: $(iso_tile_DIR)/synth/iso_tile.v $(iso_tile_COUNT_DIR)/synth/iso_tile.v
	@grep -H "^cells\|^registers\|^area" $(iso_tile_DIR)/synth/synth_results.txt $(iso_tile_COUNT_DIR)/synth/synth_results.txt

$(iso_tile_COUNT_DIR)/iso_pkg.sv: rtl/iso_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int COLUMNS =) 4;/\1 3;/' $< > $@
	grep -q "COLUMNS = 3;" $@

$(iso_tile_COUNT_DIR)/synth/iso_tile.v: $(iso_tile_COUNT_DIR)/iso_pkg.sv $(iso_tile_RTL) $(iso_tile_SDC) $(iso_tile_SDC_PARTS)
	@mkdir -p $(@D)
	$(call SYNTH_RUN,$(@D)) iso_tile $(iso_tile_SDC) $(@D) $< $(filter-out rtl/iso_pkg.sv,$(iso_tile_RTL)) > $(iso_tile_COUNT_DIR)/synth.log 2>&1
