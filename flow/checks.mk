# Checks beyond sign-off

CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS := 4

.PHONY: checks
checks: scan-flush xcheck measure flat-timing region-latency floorplan-checks clock-rule

# Clock wire above the leaves on a non-default rule of at least twice the
# spacing, at each level, from the final DEF
.PHONY: clock-rule clock-rule-selftest
clock-rule:
	$(PYTHON) scripts/check_clock_rule.py $(iso_tile_DIR)/final.def --level iso_tile --tech-lef $(TECH_LEF)
	$(PYTHON) scripts/check_clock_rule.py $(iso_top_DIR)/final.def --level iso_top --tech-lef $(TECH_LEF)

# The check must fail on the tile with the rule taken off one net above the
# leaves, and on a rule of the default spacing
clock-rule-selftest:
	@mkdir -p $(CHECKS_DIR)/clock_rule
	awk '/^NETS/ { nets = 1 } nets && !done && /- clknet_0_clk .*NONDEFAULTRULE/ { sub(/ \+ NONDEFAULTRULE [^ ]+/, ""); done = 1 } { print }' \
	  $(iso_tile_DIR)/final.def > $(CHECKS_DIR)/clock_rule/unruled.def
	! cmp -s $(iso_tile_DIR)/final.def $(CHECKS_DIR)/clock_rule/unruled.def
	sed -E '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/ s/SPACING ([0-9]+)/SPACING 1/' \
	  $(iso_tile_DIR)/final.def > $(CHECKS_DIR)/clock_rule/narrow.def
	@for case in unruled narrow; do \
	  if $(PYTHON) scripts/check_clock_rule.py $(CHECKS_DIR)/clock_rule/$$case.def --level iso_tile \
	      --tech-lef $(TECH_LEF) > $(CHECKS_DIR)/clock_rule/$$case.log 2>&1; then \
	    echo "clock rule self-test: FAIL (the check passed the $$case DEF)"; exit 1; fi; \
	  echo "clock rule self-test: $$case DEF failed as it must: $$(grep -m1 'FAIL\|carries no rule\|under' $(CHECKS_DIR)/clock_rule/$$case.log)"; \
	done
	@echo "clock rule self-test: PASS (the check failed both bad inputs)"

# Floorplan and scan targets of each placed level
.PHONY: floorplan-checks
floorplan-checks: iso_tile-check iso_top-check

# Cells of every flavour, so that a database with SLVT cells links whole
CHECKS_LIBERTY_SLOW = $(call liberty,R L SL,SS)
CHECKS_LIBERTY_FAST = $(call liberty,R L SL,FF)

# Kit cell models for simulation. The kit models RVT cells alone, so each
# other flavour gets a renamed copy in the build folder.
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODEL_LIST := $(CHECKS_DIR)/cells/models.f

$(CELL_MODEL_LIST): flow/checks.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(KIT_CELL_MODELS))" || { echo "no kit cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for model in $(KIT_CELL_MODELS); do \
	  echo $$model >> $@.new; \
	  for flavour in L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavour.v; \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# Scan chains shifted on the latest placed netlist of each level
.PHONY: scan-flush scan-flush-tile scan-flush-top
scan-flush: scan-flush-tile scan-flush-top

scan-flush-tile: $(CELL_MODEL_LIST)
	$(PYTHON) scripts/scan_flush.py iso_tile --build $(BUILD) --cells $(CELL_MODEL_LIST) --work $(CHECKS_DIR)/scan

scan-flush-top: $(CELL_MODEL_LIST)
	$(PYTHON) scripts/scan_flush.py iso_top --build $(BUILD) --cells $(CELL_MODEL_LIST) --work $(CHECKS_DIR)/scan

# Latency of every region, on the RTL and on the top netlist. The netlist
# runs in the four-state simulator from a random start: Verilator needs
# over half an hour to build the flat top with its eight tiles, so it is
# kept for a run by hand (REGION_LATENCY_SIMULATOR=verilator).
REGION_LATENCY_SIMULATOR ?= four-state

.PHONY: region-latency
region-latency: $(CELL_MODEL_LIST)
	$(PYTHON) scripts/region_latency.py --build $(BUILD) --cells $(CELL_MODEL_LIST) --work $(CHECKS_DIR)/latency \
	  --netlist-simulator $(REGION_LATENCY_SIMULATOR) --record runs/region_latency.rst

# Utilization, flavours, clock insertion and skew of each level's latest
# database. Each corner is read in a session of its own.
.PHONY: measure measure-tile measure-top
measure: measure-tile measure-top
measure measure-tile measure-top: THREADS = $(CHECKS_THREADS)

measure-tile:
	$(PYTHON) scripts/measure_level.py iso_tile --build $(BUILD) --pnr '$(PNR_RUN)' \
	  --liberty-slow '$(CHECKS_LIBERTY_SLOW)' --liberty-fast '$(CHECKS_LIBERTY_FAST)' --sdc $(iso_tile_SDC) \
	  --platform $(PLATFORM_DIR) --work $(CHECKS_DIR)/measure

measure-top:
	$(PYTHON) scripts/measure_level.py iso_top --build $(BUILD) --pnr '$(PNR_RUN)' \
	  --liberty-slow '$(CHECKS_LIBERTY_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW)' \
	  --liberty-fast '$(CHECKS_LIBERTY_FAST) $(SRAM_LIB) $(TILE_LIB_FAST)' --sdc $(iso_top_SDC) \
	  --platform $(PLATFORM_DIR) --work $(CHECKS_DIR)/measure

# Flat timing of the top with the tile's netlist and parasitics in each of
# its eight places, by mode and corner
FLAT_TIMING_TOP ?= $(BUILD)/iso_top
FLAT_TIMING_OPTIONS = --build $(BUILD) --top-dir $(FLAT_TIMING_TOP) --pnr '$(PNR_RUN)' \
  --liberty-slow '$(CHECKS_LIBERTY_SLOW) $(SRAM_LIB)' --liberty-fast '$(CHECKS_LIBERTY_FAST) $(SRAM_LIB)' \
  --func-sdc constraints/iso_top_func.sdc --shift-sdc constraints/iso_top_shift.sdc --platform $(PLATFORM_DIR)

.PHONY: flat-timing flat-timing-selftest
flat-timing flat-timing-selftest: THREADS = $(CHECKS_THREADS)
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_TIMING_OPTIONS) --work $(CHECKS_DIR)/flat_timing

# The same check on parasitics with one net taken out at a time, then whole
flat-timing-selftest:
	$(PYTHON) scripts/flat_timing.py $(FLAT_TIMING_OPTIONS) --work $(CHECKS_DIR)/flat_timing_selftest --selftest

# Unknown values at the top's outputs, on the RTL from an unknown start
.PHONY: xcheck
xcheck:
	scripts/xcheck.sh $(CHECKS_DIR)/xcheck
