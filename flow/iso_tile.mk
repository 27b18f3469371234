# Comparator tile

LEVELS += iso_tile

iso_tile_RTL := rtl/iso_pkg.sv rtl/iso_clock_gate.sv rtl/iso_pair.sv rtl/iso_tile.sv
iso_tile_SDC := constraints/iso_tile_func.sdc
iso_tile_SDC_PARTS := constraints/iso_tile_common.sdc constraints/iso_tile_shift.sdc

# Floorplan
iso_tile_FLOORPLAN_TCL := flow/tile/floorplan.tcl
iso_tile_FLOORPLAN_SCRIPTS := flow/tile/floorplan.tcl flow/tile/power_grid.tcl flow/tile/pins.tcl \
  flow/common/open.tcl flow/common/scan.tcl $(PNR_HOOKS)
iso_tile_FLOORPLAN_SETTINGS := UTILIZATION REPAIR_GROWTH ASPECT_RATIO CORE_MARGINS PIN_LAYER UNSCANNED
iso_tile_UTILIZATION := 58
iso_tile_REPAIR_GROWTH := 2.4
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
  --unscanned '$(iso_tile_UNSCANNED)' --chains $(iso_tile_SCAN_CHAINS)

$(eval $(call level_stages,iso_tile))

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
