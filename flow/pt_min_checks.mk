# Own checks of the least pT ECO

# Name no layout file as a prerequisite, because the layout's own rules
# would then rebuild it. A copy of the layout can stand in for the ECO's
# folder through pt_min_CHECK_TOP_DIR.
pt_min_CHECK_TOP_DIR = $(pt_min_TOP_DIR)
pt_min_CHECKS_DIR = $(CHECKS_DIR)/pt_min
pt_min_DESIGN = $(pt_min_DIR)/design.json
pt_min_LATENCY_RECORD = runs/region_latency_pt_min.rst

.PHONY: checks-pt_min
checks-pt_min: scan-flush-pt_min xcheck-pt_min measure-pt_min flat-timing-pt_min region-latency-pt_min \
  floorplan-check-pt_min m7-check-pt_min

# Shift the chains through the released tiles
.PHONY: scan-flush-pt_min
scan-flush-pt_min: $(CELL_MODEL_LIST)
	$(PYTHON) scripts/scan_flush.py iso_top --build $(BUILD) --top-dir $(pt_min_CHECK_TOP_DIR) \
	  --design $(pt_min_DESIGN) --bench $(pt_min_SRC)/tests/scan/scan_flush_tb.sv \
	  --cells $(CELL_MODEL_LIST) --work $(pt_min_CHECKS_DIR)/scan

# Look for unknowns in the patched RTL
.PHONY: xcheck-pt_min
xcheck-pt_min:
	XCHECK_DESIGN=$(pt_min_DESIGN) XCHECK_BENCH=$(pt_min_SRC)/tests/xcheck/iso_top_xcheck_tb.sv \
	  scripts/xcheck.sh $(pt_min_CHECKS_DIR)/xcheck

# Measure the final database
.PHONY: measure-pt_min
measure-pt_min: THREADS = $(CHECKS_THREADS)
measure-pt_min:
	$(PYTHON) scripts/measure_level.py iso_top --build $(BUILD) --top-dir $(pt_min_CHECK_TOP_DIR) --pnr '$(PNR_RUN)' \
	  --liberty-slow '$(CHECKS_LIBERTY_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW)' \
	  --liberty-fast '$(CHECKS_LIBERTY_FAST) $(SRAM_LIB) $(TILE_LIB_FAST)' --sdc $(iso_top_SDC) \
	  --platform $(PLATFORM_DIR) --work $(pt_min_CHECKS_DIR)/measure --report $(pt_min_CHECKS_DIR)/measure_iso_top.txt

# Time the top with the released tile
.PHONY: flat-timing-pt_min
flat-timing-pt_min: THREADS = $(CHECKS_THREADS)
flat-timing-pt_min:
	$(PYTHON) scripts/flat_timing.py --build $(BUILD) --top-dir $(pt_min_CHECK_TOP_DIR) --pnr '$(PNR_RUN)' \
	  --liberty-slow '$(CHECKS_LIBERTY_SLOW) $(SRAM_LIB)' --liberty-fast '$(CHECKS_LIBERTY_FAST) $(SRAM_LIB)' \
	  --func-sdc constraints/iso_top_func.sdc --shift-sdc constraints/iso_top_shift.sdc \
	  --platform $(PLATFORM_DIR) --work $(pt_min_CHECKS_DIR)/flat_timing

# Compare region latency, in its own record
.PHONY: region-latency-pt_min
region-latency-pt_min: $(CELL_MODEL_LIST)
	$(PYTHON) scripts/region_latency.py --build $(BUILD) --top-dir $(pt_min_CHECK_TOP_DIR) --design $(pt_min_DESIGN) \
	  --cells $(CELL_MODEL_LIST) --work $(pt_min_CHECKS_DIR)/latency --netlist-simulator $(REGION_LATENCY_SIMULATOR) \
	  --record $(pt_min_LATENCY_RECORD) --target region-latency-pt_min

# Check the floorplan on the routed DEF. The ECO has no placed DEF of its
# own, and the check's tile, memory, pin, blockage, supply and scan flop
# rules hold for the routed top as well.
.PHONY: floorplan-check-pt_min
floorplan-check-pt_min:
	@mkdir -p $(pt_min_CHECKS_DIR)
	$(PYTHON) scripts/check_top_floorplan.py $(pt_min_CHECK_TOP_DIR)/final.def --lef $(iso_top_CELL_LEFS) \
	  --channel $(iso_top_TILE_CHANNEL) --routing-layers $(iso_top_ROUTING_LAYERS) | tee $(pt_min_CHECKS_DIR)/floorplan.log

# Check the reserved M7 tracks
.PHONY: m7-check-pt_min
m7-check-pt_min:
	@mkdir -p $(pt_min_CHECKS_DIR)
	$(PYTHON) scripts/check_reserved_tracks.py $(pt_min_CHECK_TOP_DIR)/final.def --lef $(TECH_LEF) \
	  | tee $(pt_min_CHECKS_DIR)/m7.log
